/^ *sg13g2_sdf/,/;/{
  s/\.SCE([^)]*)/.SCE(1'b0)/
  T
  :rest
  n
  b rest
}
