/^ *SDFH[^ ]* \\u_ring\.fetch_data_q\[3\]\$_DFFE_PP_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
