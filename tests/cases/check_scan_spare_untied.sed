/^ *SDFH[^ ]* spare_lane0_0_10 /,/;/s/\.SE([^)]*)/.SE(scan_en)/
