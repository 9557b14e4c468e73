/^  PIN tap_tck$/,/^  END tap_tck$/{
  /ANTENNAGATEAREA/d
}
