# spare flops of the connection list and the registers of the patched RTL that they hold, by which the
# equivalence job's candidate names them
spare_g34_sdfh_0    u_packer.entry_set[0]$_DFFE_PP_
spare_g36_sdfh_0    u_packer.entry_set[1]$_DFFE_PP_
