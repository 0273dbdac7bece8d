# A slice SS view with two faults for the view check: the rising max clock
# tree arc of clk at 250 ps (273.0 ps in slice-27's view) and the rising
# setup constraint of det_data[0] at -80 ps (-103.4 ps in slice-27's view)
/^    pin("clk") {$/,/^    }$/{
  /max_clock_tree_path/,/values/s/values("[-0-9.]*")/values("250.00000")/
}
/^    pin("det_data\[0\]") {$/,/^    }$/{
  /setup_rising/,/values/s/values("[-0-9.]*")/values("-80.00000")/
}
