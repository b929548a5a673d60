# Turns the SRAMs placed R0 to MX, so that their pins face away from the logic
/RM_IHPSG13_1P_512x64_c2_bm_bist/ s/) N ;/) FS ;/
