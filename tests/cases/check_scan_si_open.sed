/^ *SDFH[^ ]* \\u_ring\.fetch_data_q\[5\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
