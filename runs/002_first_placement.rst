=====================
002 First placement
=====================

The first full-size placement (build/flow/lead1, 4 threads, about 5 minutes) read -1.14 ns WNS and -86.9 ns TNS at the slow corner with placement parasitics. Almost every failing path started at ``test_mode`` or ``scan_en``::

    -1.136    1 test_mode -> g_bank[*].u_tag_pipe.dec_msg_valid/RESET_B
    -1.096    1 reg_rst_n -> u_regs.ack_level/RESET_B
    -1.067   36 test_mode -> u_sched.read_select[*]/RESET_B
    -0.484   18 scan_en -> g_bank[*].u_tag_pipe.u_tag_ram.read_row[*]/SCE

The flow constraints left both pins free so that shift paths get hold repair. That also timed the reset-synchronizer bypass and the scan-enable tree at the functional 3.9 ns budget, which functional mode never uses, because it holds both pins at 0. The flow constraints now hold ``test_mode`` at 0 and leave ``scan_en`` free for hold only, with its setup timed in shift mode. On the same placement:

.. list-table::
   :header-rows: 1

   * - constraints
     - WNS (ns)
     - TNS (ns)
   * - scan_en and test_mode free
     - -1.14
     - -86.9
   * - test_mode held, scan_en setup left to shift
     - -0.54
     - -3.38

The remaining paths were the core port's beat timing (-0.54 ns), the direct staging path into the beat check byte (-0.36 ns) and the SRAM read data into its capture flops (-0.35 ns, which the 0.5 ns SRAM clock lead is there to meet). SRAM input setup had 0.94 ns (A_ADDR) and 0.57 ns (A_DIN) to spare before the lead.

Design review finding DR4 (decision too late for A_WEN) is judged here: A_WEN had 2.80 ns and A_MEN 1.96 ns of setup slack at placement, because A_WEN follows the opcode and A_MEN the issue, and the merge-buffer answer is registered at a3. The finding is closed.
