s/\.core_rst_n\( *\)(core_rst_n)/.core_rst_n\1(ring_rst_n)/
s/\.ring_rst_n\( *\)(ring_rst_n)/.ring_rst_n\1(core_rst_n)/
