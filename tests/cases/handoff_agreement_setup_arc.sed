/pin("pix_valid")/,/^    }$/{
  /timing_type : setup_rising/,/values/s/values("[-0-9.]*")/values("1.00000")/
}
