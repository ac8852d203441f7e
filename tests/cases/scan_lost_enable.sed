# Scan enable of the first scan flop tied low, so that flop captures D during shift
/^ *SDFH/,/\.SE(/{
  /\.SE(/{
    x
    /tied/{
      x
      b
    }
    s/^/tied/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
