s/^\(    - g_region\\\[4\\\]\.u_region\.u_sram\.u_macro fakeram7_128x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/
