# A slice SS view with two faults for the view check: the rising max clock
# tree arc of clk at 250 ps (280.4 ps from the timer on slice-21) and the
# rising setup constraint of det_data[0] at -80 ps (-114.9 ps from the
# views stage on slice-21)
/^    pin("clk") {$/,/^    }$/{
  /max_clock_tree_path/,/values/s/values("[-0-9.]*")/values("250.00000")/
}
/^    pin("det_data\[0\]") {$/,/^    }$/{
  /setup_rising/,/values/s/values("[-0-9.]*")/values("-80.00000")/
}
