# pin                               net: a new one, one by name, or the net on another pin

# entry_set[0], group 34's flop, on entry 0's gated leaf and in the chain link from entry_scale[15]
# to entry_kv[0] on that leaf; its clock wire runs 20 um further than its neighbours', so its data
# passes two more stages of the group (the NOR2 with its inputs joined) to keep the hold margin
spare_g34_inv_0/A                   u_packer.current_set$_DFFE_PP_/QN
spare_g34_inv_0/Y                   new eco_current_set_0
spare_g34_inv_1/A                   eco_current_set_0
spare_g34_inv_1/Y                   new eco_current_set_0_n
spare_g34_nor2_0/A                  eco_current_set_0_n
spare_g34_nor2_0/B                  eco_current_set_0_n
spare_g34_nor2_0/Y                  new eco_current_set_0_late
spare_g34_sdfh_0/D                  eco_current_set_0_late
spare_g34_sdfh_0/CLK                u_packer.entry_kv[0]$_DFFE_PP_/CLK
spare_g34_sdfh_0/SE                 u_packer.entry_kv[0]$_DFFE_PP_/SE
spare_g34_sdfh_0/SI                 u_packer.entry_kv[0]$_DFFE_PP_/SI
spare_g34_sdfh_0/QN                 new eco_entry_set_0_n
u_packer.entry_kv[0]$_DFFE_PP_/SI   eco_entry_set_0_n

# entry_set[1], group 36's flop, likewise on entry 1's leaf, from entry_scale[31] to entry_kv[1]
spare_g36_inv_0/A                   u_packer.current_set$_DFFE_PP_/QN
spare_g36_inv_0/Y                   new eco_current_set_1
spare_g36_sdfh_0/D                  eco_current_set_1
spare_g36_sdfh_0/CLK                u_packer.entry_kv[1]$_DFFE_PP_/CLK
spare_g36_sdfh_0/SE                 u_packer.entry_kv[1]$_DFFE_PP_/SE
spare_g36_sdfh_0/SI                 u_packer.entry_kv[1]$_DFFE_PP_/SI
spare_g36_sdfh_0/QN                 new eco_entry_set_1_n
u_packer.entry_kv[1]$_DFFE_PP_/SI   eco_entry_set_1_n

# the sent entry's set, inverted: send_entry ? ~entry_set[1] : ~entry_set[0]
spare_g36_ao22_0/A1                 _13268_/Y
spare_g36_ao22_0/A2                 eco_entry_set_1_n
spare_g36_ao22_0/B1                 u_packer.send_entry$_DFFE_PP_/QN
spare_g36_ao22_0/B2                 eco_entry_set_0_n
spare_g36_ao22_0/Y                  new eco_entry_set_sent_n

# bit 17 of the beat: the old bit, or the set in beat 2 (beat[1] is 1 only there)
spare_g36_oai21_0/A1                u_packer.beat[1]$_DFFE_PP_/QN
spare_g36_oai21_0/A2                eco_entry_set_sent_n
spare_g36_oai21_0/B                 _16078_/A
spare_g36_oai21_0/Y                 new eco_beat_data_17
spare_g36_inv_1/A                   eco_beat_data_17
spare_g36_inv_1/Y                   new eco_beat_data_17_n
_16078_/A                           eco_beat_data_17_n
