/^ *sg13g2_sdf/,/;/{
  s/\.RESET_B([^)]*)/.RESET_B(scan_reset_open)/
  T
  :rest
  n
  b rest
}
