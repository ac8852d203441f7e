# Reads every SPEF except u_lane_5's, so that lane's nets carry no parasitics.
dict unset spef_files u_lane_5
