# Connections of the error weights logic to the frozen netlist
# Written by eco/connections.py from the ports of cc_eco_weights and the
# register record of the frozen synthesis. Inputs named *_n join a QN net.
# Every clock is traced in the frozen netlist and lies behind no inferred gate.
clk                    clock u_regs.accepted_count[0]$_DFF_P_
cfg_clk                clock u_cfg_port.ack_seen$_DFF_P_
lane_clk[0]            clock g_lane[0].u_lane.count[0]$_DFF_P_
lane_clk[1]            clock g_lane[1].u_lane.count[0]$_DFF_P_
lane_clk[2]            clock g_lane[2].u_lane.count[0]$_DFF_P_
rst                    u_rst_sync.stage2$_DFF_P_/QN
cfg_rst                u_cfg_rst_sync.stage2$_DFF_P_/QN
req_level_n            u_cfg_port.req_level$_DFF_P_/QN
req_sync_n             u_req_sync.stage2$_DFF_P_/QN
req_seen_n             u_regs.req_seen$_DFF_P_/QN
req_write_n            u_cfg_port.req_write$_DFFE_PP_/QN
req_addr_n[0]          u_cfg_port.req_addr[0]$_DFFE_PP_/QN
req_addr_n[1]          u_cfg_port.req_addr[1]$_DFFE_PP_/QN
req_addr_n[2]          u_cfg_port.req_addr[2]$_DFFE_PP_/QN
req_addr_n[3]          u_cfg_port.req_addr[3]$_DFFE_PP_/QN
req_addr_n[4]          u_cfg_port.req_addr[4]$_DFFE_PP_/QN
req_addr_n[5]          u_cfg_port.req_addr[5]$_DFFE_PP_/QN
req_wdata_n[0]         u_cfg_port.req_wdata[0]$_DFFE_PP_/QN
req_wdata_n[1]         u_cfg_port.req_wdata[1]$_DFFE_PP_/QN
req_wdata_n[2]         u_cfg_port.req_wdata[2]$_DFFE_PP_/QN
req_wdata_n[3]         u_cfg_port.req_wdata[3]$_DFFE_PP_/QN
req_wdata_n[4]         u_cfg_port.req_wdata[4]$_DFFE_PP_/QN
req_wdata_n[5]         u_cfg_port.req_wdata[5]$_DFFE_PP_/QN
req_wdata_n[6]         u_cfg_port.req_wdata[6]$_DFFE_PP_/QN
req_wdata_n[7]         u_cfg_port.req_wdata[7]$_DFFE_PP_/QN
req_wdata_n[8]         u_cfg_port.req_wdata[8]$_DFFE_PP_/QN
req_wdata_n[9]         u_cfg_port.req_wdata[9]$_DFFE_PP_/QN
cfg_wdata[10]          port cfg_wdata[10]
cfg_wdata[11]          port cfg_wdata[11]
cfg_wdata[12]          port cfg_wdata[12]
cfg_wdata[13]          port cfg_wdata[13]
cfg_wdata[14]          port cfg_wdata[14]
cfg_wdata[15]          port cfg_wdata[15]
control_n[0]           u_regs.control[0]$_DFFE_PP_/QN
control_n[1]           u_regs.control[1]$_DFFE_PP_/QN
control_n[2]           u_regs.control[2]$_DFFE_PP_/QN
cluster_thr_n[0]       u_regs.cluster_thr[0]$_DFFE_PP_/QN
cluster_thr_n[1]       u_regs.cluster_thr[1]$_DFFE_PP_/QN
cluster_thr_n[2]       u_regs.cluster_thr[2]$_DFFE_PP_/QN
cluster_thr_n[3]       u_regs.cluster_thr[3]$_DFFE_PP_/QN
cluster_thr_n[4]       u_regs.cluster_thr[4]$_DFFE_PP_/QN
cluster_thr_n[5]       u_regs.cluster_thr[5]$_DFFE_PP_/QN
cluster_thr_n[6]       u_regs.cluster_thr[6]$_DFFE_PP_/QN
cluster_thr_n[7]       u_regs.cluster_thr[7]$_DFFE_PP_/QN
cluster_thr_n[8]       u_regs.cluster_thr[8]$_DFFE_PP_/QN
cluster_thr_n[9]       u_regs.cluster_thr[9]$_DFFE_PP_/QN
part_t1_n[0]           u_regs.part_t1[0]$_DFFE_PP_/QN
part_t1_n[1]           u_regs.part_t1[1]$_DFFE_PP_/QN
part_t1_n[2]           u_regs.part_t1[2]$_DFFE_PP_/QN
part_t1_n[3]           u_regs.part_t1[3]$_DFFE_PP_/QN
part_t1_n[4]           u_regs.part_t1[4]$_DFFE_PP_/QN
part_t1_n[5]           u_regs.part_t1[5]$_DFFE_PP_/QN
part_t1_n[6]           u_regs.part_t1[6]$_DFFE_PP_/QN
part_t1_n[7]           u_regs.part_t1[7]$_DFFE_PP_/QN
part_t1_n[8]           u_regs.part_t1[8]$_DFFE_PP_/QN
part_t1_n[9]           u_regs.part_t1[9]$_DFFE_PP_/QN
accepted_count_n[0]    u_regs.accepted_count[0]$_DFF_P_/QN
accepted_count_n[1]    u_regs.accepted_count[1]$_DFF_P_/QN
accepted_count_n[2]    u_regs.accepted_count[2]$_DFF_P_/QN
accepted_count_n[3]    u_regs.accepted_count[3]$_DFF_P_/QN
accepted_count_n[4]    u_regs.accepted_count[4]$_DFF_P_/QN
accepted_count_n[5]    u_regs.accepted_count[5]$_DFF_P_/QN
accepted_count_n[6]    u_regs.accepted_count[6]$_DFF_P_/QN
accepted_count_n[7]    u_regs.accepted_count[7]$_DFF_P_/QN
accepted_count_n[8]    u_regs.accepted_count[8]$_DFF_P_/QN
accepted_count_n[9]    u_regs.accepted_count[9]$_DFF_P_/QN
accepted_count_n[10]   u_regs.accepted_count[10]$_DFF_P_/QN
accepted_count_n[11]   u_regs.accepted_count[11]$_DFF_P_/QN
sent_count_n[0]        u_regs.sent_count[0]$_DFF_P_/QN
sent_count_n[1]        u_regs.sent_count[1]$_DFF_P_/QN
sent_count_n[2]        u_regs.sent_count[2]$_DFF_P_/QN
sent_count_n[3]        u_regs.sent_count[3]$_DFF_P_/QN
rdata_hold_n[0]        u_regs.rdata_hold[0]$_DFFE_PP_/QN
rdata_hold_n[1]        u_regs.rdata_hold[1]$_DFFE_PP_/QN
rdata_hold_n[2]        u_regs.rdata_hold[2]$_DFFE_PP_/QN
rdata_hold_n[3]        u_regs.rdata_hold[3]$_DFFE_PP_/QN
rdata_hold_n[4]        u_regs.rdata_hold[4]$_DFFE_PP_/QN
rdata_hold_n[5]        u_regs.rdata_hold[5]$_DFFE_PP_/QN
rdata_hold_n[6]        u_regs.rdata_hold[6]$_DFFE_PP_/QN
rdata_hold_n[7]        u_regs.rdata_hold[7]$_DFFE_PP_/QN
rdata_hold_n[8]        u_regs.rdata_hold[8]$_DFFE_PP_/QN
rdata_hold_n[9]        u_regs.rdata_hold[9]$_DFFE_PP_/QN
rdata_hold_n[10]       u_regs.rdata_hold[10]$_DFFE_PP_/QN
rdata_hold_n[11]       u_regs.rdata_hold[11]$_DFFE_PP_/QN
rdata_hold_n[12]       u_regs.rdata_hold[12]$_DFFE_PP_/QN
rdata_hold_n[13]       u_regs.rdata_hold[13]$_DFFE_PP_/QN
rdata_hold_n[14]       u_regs.rdata_hold[14]$_DFFE_PP_/QN
rdata_hold_n[15]       u_regs.rdata_hold[15]$_DFFE_PP_/QN
rdata_hold_next[0]     u_regs.rdata_hold[0]$_DFFE_PP_/D
rdata_hold_next[1]     u_regs.rdata_hold[1]$_DFFE_PP_/D
rdata_hold_next[2]     u_regs.rdata_hold[2]$_DFFE_PP_/D
rdata_hold_next[3]     u_regs.rdata_hold[3]$_DFFE_PP_/D
rdata_hold_next[4]     u_regs.rdata_hold[4]$_DFFE_PP_/D
rdata_hold_next[5]     u_regs.rdata_hold[5]$_DFFE_PP_/D
rdata_hold_next[6]     u_regs.rdata_hold[6]$_DFFE_PP_/D
rdata_hold_next[7]     u_regs.rdata_hold[7]$_DFFE_PP_/D
rdata_hold_next[8]     u_regs.rdata_hold[8]$_DFFE_PP_/D
rdata_hold_next[9]     u_regs.rdata_hold[9]$_DFFE_PP_/D
rdata_hold_next[10]    u_regs.rdata_hold[10]$_DFFE_PP_/D
rdata_hold_next[11]    u_regs.rdata_hold[11]$_DFFE_PP_/D
rdata_hold_next[12]    u_regs.rdata_hold[12]$_DFFE_PP_/D
rdata_hold_next[13]    u_regs.rdata_hold[13]$_DFFE_PP_/D
rdata_hold_next[14]    u_regs.rdata_hold[14]$_DFFE_PP_/D
rdata_hold_next[15]    u_regs.rdata_hold[15]$_DFFE_PP_/D
age_n[0]               g_lane[0].u_lane.age[24]$_DFF_P_/QN
age_n[1]               g_lane[0].u_lane.age[25]$_DFF_P_/QN
age_n[2]               g_lane[0].u_lane.age[26]$_DFF_P_/QN
age_n[3]               g_lane[0].u_lane.age[27]$_DFF_P_/QN
age_n[4]               g_lane[0].u_lane.age[28]$_DFF_P_/QN
age_n[5]               g_lane[1].u_lane.age[24]$_DFF_P_/QN
age_n[6]               g_lane[1].u_lane.age[25]$_DFF_P_/QN
age_n[7]               g_lane[1].u_lane.age[26]$_DFF_P_/QN
age_n[8]               g_lane[1].u_lane.age[27]$_DFF_P_/QN
age_n[9]               g_lane[1].u_lane.age[28]$_DFF_P_/QN
age_n[10]              g_lane[2].u_lane.age[24]$_DFF_P_/QN
age_n[11]              g_lane[2].u_lane.age[25]$_DFF_P_/QN
age_n[12]              g_lane[2].u_lane.age[26]$_DFF_P_/QN
age_n[13]              g_lane[2].u_lane.age[27]$_DFF_P_/QN
age_n[14]              g_lane[2].u_lane.age[28]$_DFF_P_/QN
final_sum_n[0]         g_lane[0].u_lane.final_sum[0]$_DFFE_PP_/QN
final_sum_n[1]         g_lane[0].u_lane.final_sum[1]$_DFFE_PP_/QN
final_sum_n[2]         g_lane[0].u_lane.final_sum[2]$_DFFE_PP_/QN
final_sum_n[3]         g_lane[0].u_lane.final_sum[3]$_DFFE_PP_/QN
final_sum_n[4]         g_lane[0].u_lane.final_sum[4]$_DFFE_PP_/QN
final_sum_n[5]         g_lane[0].u_lane.final_sum[5]$_DFFE_PP_/QN
final_sum_n[6]         g_lane[0].u_lane.final_sum[6]$_DFFE_PP_/QN
final_sum_n[7]         g_lane[0].u_lane.final_sum[7]$_DFFE_PP_/QN
final_sum_n[8]         g_lane[0].u_lane.final_sum[8]$_DFFE_PP_/QN
final_sum_n[9]         g_lane[0].u_lane.final_sum[9]$_DFFE_PP_/QN
final_sum_n[10]        g_lane[0].u_lane.final_sum[10]$_DFFE_PP_/QN
final_sum_n[11]        g_lane[0].u_lane.final_sum[11]$_DFFE_PP_/QN
final_sum_n[12]        g_lane[0].u_lane.final_sum[12]$_DFFE_PP_/QN
final_sum_n[13]        g_lane[0].u_lane.final_sum[13]$_DFFE_PP_/QN
final_sum_n[14]        g_lane[0].u_lane.final_sum[14]$_DFFE_PP_/QN
final_sum_n[15]        g_lane[0].u_lane.final_sum[15]$_DFFE_PP_/QN
final_sum_n[16]        g_lane[0].u_lane.final_sum[16]$_DFFE_PP_/QN
final_sum_n[17]        g_lane[0].u_lane.final_sum[17]$_DFFE_PP_/QN
final_sum_n[18]        g_lane[0].u_lane.final_sum[18]$_DFFE_PP_/QN
final_sum_n[19]        g_lane[0].u_lane.final_sum[19]$_DFFE_PP_/QN
final_sum_n[20]        g_lane[0].u_lane.final_sum[20]$_DFFE_PP_/QN
final_sum_n[21]        g_lane[0].u_lane.final_sum[21]$_DFFE_PP_/QN
final_sum_n[22]        g_lane[0].u_lane.final_sum[22]$_DFFE_PP_/QN
final_sum_n[23]        g_lane[0].u_lane.final_sum[23]$_DFFE_PP_/QN
final_sum_n[24]        g_lane[0].u_lane.final_sum[24]$_DFFE_PP_/QN
final_sum_n[25]        g_lane[0].u_lane.final_sum[25]$_DFFE_PP_/QN
final_sum_n[26]        g_lane[0].u_lane.final_sum[26]$_DFFE_PP_/QN
final_sum_n[27]        g_lane[0].u_lane.final_sum[27]$_DFFE_PP_/QN
final_sum_n[28]        g_lane[0].u_lane.final_sum[28]$_DFFE_PP_/QN
final_sum_n[29]        g_lane[0].u_lane.final_sum[29]$_DFFE_PP_/QN
final_sum_n[30]        g_lane[0].u_lane.final_sum[30]$_DFFE_PP_/QN
final_sum_n[31]        g_lane[0].u_lane.final_sum[31]$_DFFE_PP_/QN
final_sum_n[32]        g_lane[0].u_lane.final_sum[32]$_DFFE_PP_/QN
final_sum_n[33]        g_lane[0].u_lane.final_sum[33]$_DFFE_PP_/QN
final_sum_n[34]        g_lane[0].u_lane.final_sum[34]$_DFFE_PP_/QN
final_sum_n[35]        g_lane[0].u_lane.final_sum[35]$_DFFE_PP_/QN
final_sum_n[36]        g_lane[0].u_lane.final_sum[36]$_DFFE_PP_/QN
final_sum_n[37]        g_lane[0].u_lane.final_sum[37]$_DFFE_PP_/QN
final_sum_n[38]        g_lane[0].u_lane.final_sum[38]$_DFFE_PP_/QN
final_sum_n[39]        g_lane[0].u_lane.final_sum[39]$_DFFE_PP_/QN
final_sum_n[40]        g_lane[0].u_lane.final_sum[40]$_DFFE_PP_/QN
final_sum_n[41]        g_lane[0].u_lane.final_sum[41]$_DFFE_PP_/QN
final_sum_n[42]        g_lane[0].u_lane.final_sum[42]$_DFFE_PP_/QN
final_sum_n[43]        g_lane[0].u_lane.final_sum[43]$_DFFE_PP_/QN
final_sum_n[44]        g_lane[0].u_lane.final_sum[44]$_DFFE_PP_/QN
final_sum_n[45]        g_lane[0].u_lane.final_sum[45]$_DFFE_PP_/QN
final_sum_n[46]        g_lane[0].u_lane.final_sum[46]$_DFFE_PP_/QN
final_sum_n[47]        g_lane[0].u_lane.final_sum[47]$_DFFE_PP_/QN
final_sum_n[48]        g_lane[0].u_lane.final_sum[48]$_DFFE_PP_/QN
final_sum_n[49]        g_lane[0].u_lane.final_sum[49]$_DFFE_PP_/QN
final_sum_n[50]        g_lane[0].u_lane.final_sum[50]$_DFFE_PP_/QN
final_sum_n[51]        g_lane[0].u_lane.final_sum[51]$_DFFE_PP_/QN
final_sum_n[52]        g_lane[0].u_lane.final_sum[52]$_DFFE_PP_/QN
final_sum_n[53]        g_lane[0].u_lane.final_sum[53]$_DFFE_PP_/QN
final_sum_n[54]        g_lane[0].u_lane.final_sum[54]$_DFFE_PP_/QN
final_sum_n[55]        g_lane[0].u_lane.final_sum[55]$_DFFE_PP_/QN
final_sum_n[56]        g_lane[0].u_lane.final_sum[56]$_DFFE_PP_/QN
final_sum_n[57]        g_lane[0].u_lane.final_sum[57]$_DFFE_PP_/QN
final_sum_n[58]        g_lane[0].u_lane.final_sum[58]$_DFFE_PP_/QN
final_sum_n[59]        g_lane[0].u_lane.final_sum[59]$_DFFE_PP_/QN
final_sum_n[60]        g_lane[0].u_lane.final_sum[60]$_DFFE_PP_/QN
final_sum_n[61]        g_lane[0].u_lane.final_sum[61]$_DFFE_PP_/QN
final_sum_n[62]        g_lane[0].u_lane.final_sum[62]$_DFFE_PP_/QN
final_sum_n[63]        g_lane[0].u_lane.final_sum[63]$_DFFE_PP_/QN
final_sum_n[64]        g_lane[0].u_lane.final_sum[64]$_DFFE_PP_/QN
final_sum_n[65]        g_lane[0].u_lane.final_sum[65]$_DFFE_PP_/QN
final_sum_n[66]        g_lane[0].u_lane.final_sum[66]$_DFFE_PP_/QN
final_sum_n[67]        g_lane[0].u_lane.final_sum[67]$_DFFE_PP_/QN
final_sum_n[68]        g_lane[0].u_lane.final_sum[68]$_DFFE_PP_/QN
final_sum_n[69]        g_lane[0].u_lane.final_sum[69]$_DFFE_PP_/QN
final_sum_n[70]        g_lane[0].u_lane.final_sum[70]$_DFFE_PP_/QN
final_sum_n[71]        g_lane[0].u_lane.final_sum[71]$_DFFE_PP_/QN
final_sum_n[72]        g_lane[0].u_lane.final_sum[72]$_DFFE_PP_/QN
final_sum_n[73]        g_lane[0].u_lane.final_sum[73]$_DFFE_PP_/QN
final_sum_n[74]        g_lane[0].u_lane.final_sum[74]$_DFFE_PP_/QN
final_sum_n[75]        g_lane[0].u_lane.final_sum[75]$_DFFE_PP_/QN
final_sum_n[76]        g_lane[0].u_lane.final_sum[76]$_DFFE_PP_/QN
final_sum_n[77]        g_lane[0].u_lane.final_sum[77]$_DFFE_PP_/QN
final_sum_n[78]        g_lane[0].u_lane.final_sum[78]$_DFFE_PP_/QN
final_sum_n[79]        g_lane[0].u_lane.final_sum[79]$_DFFE_PP_/QN
final_sum_n[80]        g_lane[0].u_lane.final_sum[80]$_DFFE_PP_/QN
final_sum_n[81]        g_lane[0].u_lane.final_sum[81]$_DFFE_PP_/QN
final_sum_n[82]        g_lane[0].u_lane.final_sum[82]$_DFFE_PP_/QN
final_sum_n[83]        g_lane[0].u_lane.final_sum[83]$_DFFE_PP_/QN
final_sum_n[84]        g_lane[0].u_lane.final_sum[84]$_DFFE_PP_/QN
final_sum_n[85]        g_lane[0].u_lane.final_sum[85]$_DFFE_PP_/QN
final_sum_n[86]        g_lane[0].u_lane.final_sum[86]$_DFFE_PP_/QN
final_sum_n[87]        g_lane[0].u_lane.final_sum[87]$_DFFE_PP_/QN
final_sum_n[88]        g_lane[1].u_lane.final_sum[0]$_DFFE_PP_/QN
final_sum_n[89]        g_lane[1].u_lane.final_sum[1]$_DFFE_PP_/QN
final_sum_n[90]        g_lane[1].u_lane.final_sum[2]$_DFFE_PP_/QN
final_sum_n[91]        g_lane[1].u_lane.final_sum[3]$_DFFE_PP_/QN
final_sum_n[92]        g_lane[1].u_lane.final_sum[4]$_DFFE_PP_/QN
final_sum_n[93]        g_lane[1].u_lane.final_sum[5]$_DFFE_PP_/QN
final_sum_n[94]        g_lane[1].u_lane.final_sum[6]$_DFFE_PP_/QN
final_sum_n[95]        g_lane[1].u_lane.final_sum[7]$_DFFE_PP_/QN
final_sum_n[96]        g_lane[1].u_lane.final_sum[8]$_DFFE_PP_/QN
final_sum_n[97]        g_lane[1].u_lane.final_sum[9]$_DFFE_PP_/QN
final_sum_n[98]        g_lane[1].u_lane.final_sum[10]$_DFFE_PP_/QN
final_sum_n[99]        g_lane[1].u_lane.final_sum[11]$_DFFE_PP_/QN
final_sum_n[100]       g_lane[1].u_lane.final_sum[12]$_DFFE_PP_/QN
final_sum_n[101]       g_lane[1].u_lane.final_sum[13]$_DFFE_PP_/QN
final_sum_n[102]       g_lane[1].u_lane.final_sum[14]$_DFFE_PP_/QN
final_sum_n[103]       g_lane[1].u_lane.final_sum[15]$_DFFE_PP_/QN
final_sum_n[104]       g_lane[1].u_lane.final_sum[16]$_DFFE_PP_/QN
final_sum_n[105]       g_lane[1].u_lane.final_sum[17]$_DFFE_PP_/QN
final_sum_n[106]       g_lane[1].u_lane.final_sum[18]$_DFFE_PP_/QN
final_sum_n[107]       g_lane[1].u_lane.final_sum[19]$_DFFE_PP_/QN
final_sum_n[108]       g_lane[1].u_lane.final_sum[20]$_DFFE_PP_/QN
final_sum_n[109]       g_lane[1].u_lane.final_sum[21]$_DFFE_PP_/QN
final_sum_n[110]       g_lane[1].u_lane.final_sum[22]$_DFFE_PP_/QN
final_sum_n[111]       g_lane[1].u_lane.final_sum[23]$_DFFE_PP_/QN
final_sum_n[112]       g_lane[1].u_lane.final_sum[24]$_DFFE_PP_/QN
final_sum_n[113]       g_lane[1].u_lane.final_sum[25]$_DFFE_PP_/QN
final_sum_n[114]       g_lane[1].u_lane.final_sum[26]$_DFFE_PP_/QN
final_sum_n[115]       g_lane[1].u_lane.final_sum[27]$_DFFE_PP_/QN
final_sum_n[116]       g_lane[1].u_lane.final_sum[28]$_DFFE_PP_/QN
final_sum_n[117]       g_lane[1].u_lane.final_sum[29]$_DFFE_PP_/QN
final_sum_n[118]       g_lane[1].u_lane.final_sum[30]$_DFFE_PP_/QN
final_sum_n[119]       g_lane[1].u_lane.final_sum[31]$_DFFE_PP_/QN
final_sum_n[120]       g_lane[1].u_lane.final_sum[32]$_DFFE_PP_/QN
final_sum_n[121]       g_lane[1].u_lane.final_sum[33]$_DFFE_PP_/QN
final_sum_n[122]       g_lane[1].u_lane.final_sum[34]$_DFFE_PP_/QN
final_sum_n[123]       g_lane[1].u_lane.final_sum[35]$_DFFE_PP_/QN
final_sum_n[124]       g_lane[1].u_lane.final_sum[36]$_DFFE_PP_/QN
final_sum_n[125]       g_lane[1].u_lane.final_sum[37]$_DFFE_PP_/QN
final_sum_n[126]       g_lane[1].u_lane.final_sum[38]$_DFFE_PP_/QN
final_sum_n[127]       g_lane[1].u_lane.final_sum[39]$_DFFE_PP_/QN
final_sum_n[128]       g_lane[1].u_lane.final_sum[40]$_DFFE_PP_/QN
final_sum_n[129]       g_lane[1].u_lane.final_sum[41]$_DFFE_PP_/QN
final_sum_n[130]       g_lane[1].u_lane.final_sum[42]$_DFFE_PP_/QN
final_sum_n[131]       g_lane[1].u_lane.final_sum[43]$_DFFE_PP_/QN
final_sum_n[132]       g_lane[1].u_lane.final_sum[44]$_DFFE_PP_/QN
final_sum_n[133]       g_lane[1].u_lane.final_sum[45]$_DFFE_PP_/QN
final_sum_n[134]       g_lane[1].u_lane.final_sum[46]$_DFFE_PP_/QN
final_sum_n[135]       g_lane[1].u_lane.final_sum[47]$_DFFE_PP_/QN
final_sum_n[136]       g_lane[1].u_lane.final_sum[48]$_DFFE_PP_/QN
final_sum_n[137]       g_lane[1].u_lane.final_sum[49]$_DFFE_PP_/QN
final_sum_n[138]       g_lane[1].u_lane.final_sum[50]$_DFFE_PP_/QN
final_sum_n[139]       g_lane[1].u_lane.final_sum[51]$_DFFE_PP_/QN
final_sum_n[140]       g_lane[1].u_lane.final_sum[52]$_DFFE_PP_/QN
final_sum_n[141]       g_lane[1].u_lane.final_sum[53]$_DFFE_PP_/QN
final_sum_n[142]       g_lane[1].u_lane.final_sum[54]$_DFFE_PP_/QN
final_sum_n[143]       g_lane[1].u_lane.final_sum[55]$_DFFE_PP_/QN
final_sum_n[144]       g_lane[1].u_lane.final_sum[56]$_DFFE_PP_/QN
final_sum_n[145]       g_lane[1].u_lane.final_sum[57]$_DFFE_PP_/QN
final_sum_n[146]       g_lane[1].u_lane.final_sum[58]$_DFFE_PP_/QN
final_sum_n[147]       g_lane[1].u_lane.final_sum[59]$_DFFE_PP_/QN
final_sum_n[148]       g_lane[1].u_lane.final_sum[60]$_DFFE_PP_/QN
final_sum_n[149]       g_lane[1].u_lane.final_sum[61]$_DFFE_PP_/QN
final_sum_n[150]       g_lane[1].u_lane.final_sum[62]$_DFFE_PP_/QN
final_sum_n[151]       g_lane[1].u_lane.final_sum[63]$_DFFE_PP_/QN
final_sum_n[152]       g_lane[1].u_lane.final_sum[64]$_DFFE_PP_/QN
final_sum_n[153]       g_lane[1].u_lane.final_sum[65]$_DFFE_PP_/QN
final_sum_n[154]       g_lane[1].u_lane.final_sum[66]$_DFFE_PP_/QN
final_sum_n[155]       g_lane[1].u_lane.final_sum[67]$_DFFE_PP_/QN
final_sum_n[156]       g_lane[1].u_lane.final_sum[68]$_DFFE_PP_/QN
final_sum_n[157]       g_lane[1].u_lane.final_sum[69]$_DFFE_PP_/QN
final_sum_n[158]       g_lane[1].u_lane.final_sum[70]$_DFFE_PP_/QN
final_sum_n[159]       g_lane[1].u_lane.final_sum[71]$_DFFE_PP_/QN
final_sum_n[160]       g_lane[1].u_lane.final_sum[72]$_DFFE_PP_/QN
final_sum_n[161]       g_lane[1].u_lane.final_sum[73]$_DFFE_PP_/QN
final_sum_n[162]       g_lane[1].u_lane.final_sum[74]$_DFFE_PP_/QN
final_sum_n[163]       g_lane[1].u_lane.final_sum[75]$_DFFE_PP_/QN
final_sum_n[164]       g_lane[1].u_lane.final_sum[76]$_DFFE_PP_/QN
final_sum_n[165]       g_lane[1].u_lane.final_sum[77]$_DFFE_PP_/QN
final_sum_n[166]       g_lane[1].u_lane.final_sum[78]$_DFFE_PP_/QN
final_sum_n[167]       g_lane[1].u_lane.final_sum[79]$_DFFE_PP_/QN
final_sum_n[168]       g_lane[1].u_lane.final_sum[80]$_DFFE_PP_/QN
final_sum_n[169]       g_lane[1].u_lane.final_sum[81]$_DFFE_PP_/QN
final_sum_n[170]       g_lane[1].u_lane.final_sum[82]$_DFFE_PP_/QN
final_sum_n[171]       g_lane[1].u_lane.final_sum[83]$_DFFE_PP_/QN
final_sum_n[172]       g_lane[1].u_lane.final_sum[84]$_DFFE_PP_/QN
final_sum_n[173]       g_lane[1].u_lane.final_sum[85]$_DFFE_PP_/QN
final_sum_n[174]       g_lane[1].u_lane.final_sum[86]$_DFFE_PP_/QN
final_sum_n[175]       g_lane[1].u_lane.final_sum[87]$_DFFE_PP_/QN
final_sum_n[176]       g_lane[2].u_lane.final_sum[0]$_DFFE_PP_/QN
final_sum_n[177]       g_lane[2].u_lane.final_sum[1]$_DFFE_PP_/QN
final_sum_n[178]       g_lane[2].u_lane.final_sum[2]$_DFFE_PP_/QN
final_sum_n[179]       g_lane[2].u_lane.final_sum[3]$_DFFE_PP_/QN
final_sum_n[180]       g_lane[2].u_lane.final_sum[4]$_DFFE_PP_/QN
final_sum_n[181]       g_lane[2].u_lane.final_sum[5]$_DFFE_PP_/QN
final_sum_n[182]       g_lane[2].u_lane.final_sum[6]$_DFFE_PP_/QN
final_sum_n[183]       g_lane[2].u_lane.final_sum[7]$_DFFE_PP_/QN
final_sum_n[184]       g_lane[2].u_lane.final_sum[8]$_DFFE_PP_/QN
final_sum_n[185]       g_lane[2].u_lane.final_sum[9]$_DFFE_PP_/QN
final_sum_n[186]       g_lane[2].u_lane.final_sum[10]$_DFFE_PP_/QN
final_sum_n[187]       g_lane[2].u_lane.final_sum[11]$_DFFE_PP_/QN
final_sum_n[188]       g_lane[2].u_lane.final_sum[12]$_DFFE_PP_/QN
final_sum_n[189]       g_lane[2].u_lane.final_sum[13]$_DFFE_PP_/QN
final_sum_n[190]       g_lane[2].u_lane.final_sum[14]$_DFFE_PP_/QN
final_sum_n[191]       g_lane[2].u_lane.final_sum[15]$_DFFE_PP_/QN
final_sum_n[192]       g_lane[2].u_lane.final_sum[16]$_DFFE_PP_/QN
final_sum_n[193]       g_lane[2].u_lane.final_sum[17]$_DFFE_PP_/QN
final_sum_n[194]       g_lane[2].u_lane.final_sum[18]$_DFFE_PP_/QN
final_sum_n[195]       g_lane[2].u_lane.final_sum[19]$_DFFE_PP_/QN
final_sum_n[196]       g_lane[2].u_lane.final_sum[20]$_DFFE_PP_/QN
final_sum_n[197]       g_lane[2].u_lane.final_sum[21]$_DFFE_PP_/QN
final_sum_n[198]       g_lane[2].u_lane.final_sum[22]$_DFFE_PP_/QN
final_sum_n[199]       g_lane[2].u_lane.final_sum[23]$_DFFE_PP_/QN
final_sum_n[200]       g_lane[2].u_lane.final_sum[24]$_DFFE_PP_/QN
final_sum_n[201]       g_lane[2].u_lane.final_sum[25]$_DFFE_PP_/QN
final_sum_n[202]       g_lane[2].u_lane.final_sum[26]$_DFFE_PP_/QN
final_sum_n[203]       g_lane[2].u_lane.final_sum[27]$_DFFE_PP_/QN
final_sum_n[204]       g_lane[2].u_lane.final_sum[28]$_DFFE_PP_/QN
final_sum_n[205]       g_lane[2].u_lane.final_sum[29]$_DFFE_PP_/QN
final_sum_n[206]       g_lane[2].u_lane.final_sum[30]$_DFFE_PP_/QN
final_sum_n[207]       g_lane[2].u_lane.final_sum[31]$_DFFE_PP_/QN
final_sum_n[208]       g_lane[2].u_lane.final_sum[32]$_DFFE_PP_/QN
final_sum_n[209]       g_lane[2].u_lane.final_sum[33]$_DFFE_PP_/QN
final_sum_n[210]       g_lane[2].u_lane.final_sum[34]$_DFFE_PP_/QN
final_sum_n[211]       g_lane[2].u_lane.final_sum[35]$_DFFE_PP_/QN
final_sum_n[212]       g_lane[2].u_lane.final_sum[36]$_DFFE_PP_/QN
final_sum_n[213]       g_lane[2].u_lane.final_sum[37]$_DFFE_PP_/QN
final_sum_n[214]       g_lane[2].u_lane.final_sum[38]$_DFFE_PP_/QN
final_sum_n[215]       g_lane[2].u_lane.final_sum[39]$_DFFE_PP_/QN
final_sum_n[216]       g_lane[2].u_lane.final_sum[40]$_DFFE_PP_/QN
final_sum_n[217]       g_lane[2].u_lane.final_sum[41]$_DFFE_PP_/QN
final_sum_n[218]       g_lane[2].u_lane.final_sum[42]$_DFFE_PP_/QN
final_sum_n[219]       g_lane[2].u_lane.final_sum[43]$_DFFE_PP_/QN
final_sum_n[220]       g_lane[2].u_lane.final_sum[44]$_DFFE_PP_/QN
final_sum_n[221]       g_lane[2].u_lane.final_sum[45]$_DFFE_PP_/QN
final_sum_n[222]       g_lane[2].u_lane.final_sum[46]$_DFFE_PP_/QN
final_sum_n[223]       g_lane[2].u_lane.final_sum[47]$_DFFE_PP_/QN
final_sum_n[224]       g_lane[2].u_lane.final_sum[48]$_DFFE_PP_/QN
final_sum_n[225]       g_lane[2].u_lane.final_sum[49]$_DFFE_PP_/QN
final_sum_n[226]       g_lane[2].u_lane.final_sum[50]$_DFFE_PP_/QN
final_sum_n[227]       g_lane[2].u_lane.final_sum[51]$_DFFE_PP_/QN
final_sum_n[228]       g_lane[2].u_lane.final_sum[52]$_DFFE_PP_/QN
final_sum_n[229]       g_lane[2].u_lane.final_sum[53]$_DFFE_PP_/QN
final_sum_n[230]       g_lane[2].u_lane.final_sum[54]$_DFFE_PP_/QN
final_sum_n[231]       g_lane[2].u_lane.final_sum[55]$_DFFE_PP_/QN
final_sum_n[232]       g_lane[2].u_lane.final_sum[56]$_DFFE_PP_/QN
final_sum_n[233]       g_lane[2].u_lane.final_sum[57]$_DFFE_PP_/QN
final_sum_n[234]       g_lane[2].u_lane.final_sum[58]$_DFFE_PP_/QN
final_sum_n[235]       g_lane[2].u_lane.final_sum[59]$_DFFE_PP_/QN
final_sum_n[236]       g_lane[2].u_lane.final_sum[60]$_DFFE_PP_/QN
final_sum_n[237]       g_lane[2].u_lane.final_sum[61]$_DFFE_PP_/QN
final_sum_n[238]       g_lane[2].u_lane.final_sum[62]$_DFFE_PP_/QN
final_sum_n[239]       g_lane[2].u_lane.final_sum[63]$_DFFE_PP_/QN
final_sum_n[240]       g_lane[2].u_lane.final_sum[64]$_DFFE_PP_/QN
final_sum_n[241]       g_lane[2].u_lane.final_sum[65]$_DFFE_PP_/QN
final_sum_n[242]       g_lane[2].u_lane.final_sum[66]$_DFFE_PP_/QN
final_sum_n[243]       g_lane[2].u_lane.final_sum[67]$_DFFE_PP_/QN
final_sum_n[244]       g_lane[2].u_lane.final_sum[68]$_DFFE_PP_/QN
final_sum_n[245]       g_lane[2].u_lane.final_sum[69]$_DFFE_PP_/QN
final_sum_n[246]       g_lane[2].u_lane.final_sum[70]$_DFFE_PP_/QN
final_sum_n[247]       g_lane[2].u_lane.final_sum[71]$_DFFE_PP_/QN
final_sum_n[248]       g_lane[2].u_lane.final_sum[72]$_DFFE_PP_/QN
final_sum_n[249]       g_lane[2].u_lane.final_sum[73]$_DFFE_PP_/QN
final_sum_n[250]       g_lane[2].u_lane.final_sum[74]$_DFFE_PP_/QN
final_sum_n[251]       g_lane[2].u_lane.final_sum[75]$_DFFE_PP_/QN
final_sum_n[252]       g_lane[2].u_lane.final_sum[76]$_DFFE_PP_/QN
final_sum_n[253]       g_lane[2].u_lane.final_sum[77]$_DFFE_PP_/QN
final_sum_n[254]       g_lane[2].u_lane.final_sum[78]$_DFFE_PP_/QN
final_sum_n[255]       g_lane[2].u_lane.final_sum[79]$_DFFE_PP_/QN
final_sum_n[256]       g_lane[2].u_lane.final_sum[80]$_DFFE_PP_/QN
final_sum_n[257]       g_lane[2].u_lane.final_sum[81]$_DFFE_PP_/QN
final_sum_n[258]       g_lane[2].u_lane.final_sum[82]$_DFFE_PP_/QN
final_sum_n[259]       g_lane[2].u_lane.final_sum[83]$_DFFE_PP_/QN
final_sum_n[260]       g_lane[2].u_lane.final_sum[84]$_DFFE_PP_/QN
final_sum_n[261]       g_lane[2].u_lane.final_sum[85]$_DFFE_PP_/QN
final_sum_n[262]       g_lane[2].u_lane.final_sum[86]$_DFFE_PP_/QN
final_sum_n[263]       g_lane[2].u_lane.final_sum[87]$_DFFE_PP_/QN
total_n[0]             g_lane[0].u_lane.total[0]$_DFFE_PP_/QN
total_n[1]             g_lane[0].u_lane.total[1]$_DFFE_PP_/QN
total_n[2]             g_lane[0].u_lane.total[2]$_DFFE_PP_/QN
total_n[3]             g_lane[0].u_lane.total[3]$_DFFE_PP_/QN
total_n[4]             g_lane[0].u_lane.total[4]$_DFFE_PP_/QN
total_n[5]             g_lane[0].u_lane.total[5]$_DFFE_PP_/QN
total_n[6]             g_lane[0].u_lane.total[6]$_DFFE_PP_/QN
total_n[7]             g_lane[0].u_lane.total[7]$_DFFE_PP_/QN
total_n[8]             g_lane[0].u_lane.total[8]$_DFFE_PP_/QN
total_n[9]             g_lane[0].u_lane.total[9]$_DFFE_PP_/QN
total_n[10]            g_lane[0].u_lane.total[10]$_DFFE_PP_/QN
total_n[11]            g_lane[0].u_lane.total[11]$_DFFE_PP_/QN
total_n[12]            g_lane[0].u_lane.total[12]$_DFFE_PP_/QN
total_n[13]            g_lane[0].u_lane.total[13]$_DFFE_PP_/QN
total_n[14]            g_lane[0].u_lane.total[14]$_DFFE_PP_/QN
total_n[15]            g_lane[0].u_lane.total[15]$_DFFE_PP_/QN
total_n[16]            g_lane[0].u_lane.total[16]$_DFFE_PP_/QN
total_n[17]            g_lane[0].u_lane.total[17]$_DFFE_PP_/QN
total_n[18]            g_lane[0].u_lane.total[18]$_DFFE_PP_/QN
total_n[19]            g_lane[0].u_lane.total[19]$_DFFE_PP_/QN
total_n[20]            g_lane[0].u_lane.total[20]$_DFFE_PP_/QN
total_n[21]            g_lane[0].u_lane.total[21]$_DFFE_PP_/QN
total_n[22]            g_lane[0].u_lane.total[22]$_DFFE_PP_/QN
total_n[23]            g_lane[0].u_lane.total[23]$_DFFE_PP_/QN
total_n[24]            g_lane[1].u_lane.total[0]$_DFFE_PP_/QN
total_n[25]            g_lane[1].u_lane.total[1]$_DFFE_PP_/QN
total_n[26]            g_lane[1].u_lane.total[2]$_DFFE_PP_/QN
total_n[27]            g_lane[1].u_lane.total[3]$_DFFE_PP_/QN
total_n[28]            g_lane[1].u_lane.total[4]$_DFFE_PP_/QN
total_n[29]            g_lane[1].u_lane.total[5]$_DFFE_PP_/QN
total_n[30]            g_lane[1].u_lane.total[6]$_DFFE_PP_/QN
total_n[31]            g_lane[1].u_lane.total[7]$_DFFE_PP_/QN
total_n[32]            g_lane[1].u_lane.total[8]$_DFFE_PP_/QN
total_n[33]            g_lane[1].u_lane.total[9]$_DFFE_PP_/QN
total_n[34]            g_lane[1].u_lane.total[10]$_DFFE_PP_/QN
total_n[35]            g_lane[1].u_lane.total[11]$_DFFE_PP_/QN
total_n[36]            g_lane[1].u_lane.total[12]$_DFFE_PP_/QN
total_n[37]            g_lane[1].u_lane.total[13]$_DFFE_PP_/QN
total_n[38]            g_lane[1].u_lane.total[14]$_DFFE_PP_/QN
total_n[39]            g_lane[1].u_lane.total[15]$_DFFE_PP_/QN
total_n[40]            g_lane[1].u_lane.total[16]$_DFFE_PP_/QN
total_n[41]            g_lane[1].u_lane.total[17]$_DFFE_PP_/QN
total_n[42]            g_lane[1].u_lane.total[18]$_DFFE_PP_/QN
total_n[43]            g_lane[1].u_lane.total[19]$_DFFE_PP_/QN
total_n[44]            g_lane[1].u_lane.total[20]$_DFFE_PP_/QN
total_n[45]            g_lane[1].u_lane.total[21]$_DFFE_PP_/QN
total_n[46]            g_lane[1].u_lane.total[22]$_DFFE_PP_/QN
total_n[47]            g_lane[1].u_lane.total[23]$_DFFE_PP_/QN
total_n[48]            g_lane[2].u_lane.total[0]$_DFFE_PP_/QN
total_n[49]            g_lane[2].u_lane.total[1]$_DFFE_PP_/QN
total_n[50]            g_lane[2].u_lane.total[2]$_DFFE_PP_/QN
total_n[51]            g_lane[2].u_lane.total[3]$_DFFE_PP_/QN
total_n[52]            g_lane[2].u_lane.total[4]$_DFFE_PP_/QN
total_n[53]            g_lane[2].u_lane.total[5]$_DFFE_PP_/QN
total_n[54]            g_lane[2].u_lane.total[6]$_DFFE_PP_/QN
total_n[55]            g_lane[2].u_lane.total[7]$_DFFE_PP_/QN
total_n[56]            g_lane[2].u_lane.total[8]$_DFFE_PP_/QN
total_n[57]            g_lane[2].u_lane.total[9]$_DFFE_PP_/QN
total_n[58]            g_lane[2].u_lane.total[10]$_DFFE_PP_/QN
total_n[59]            g_lane[2].u_lane.total[11]$_DFFE_PP_/QN
total_n[60]            g_lane[2].u_lane.total[12]$_DFFE_PP_/QN
total_n[61]            g_lane[2].u_lane.total[13]$_DFFE_PP_/QN
total_n[62]            g_lane[2].u_lane.total[14]$_DFFE_PP_/QN
total_n[63]            g_lane[2].u_lane.total[15]$_DFFE_PP_/QN
total_n[64]            g_lane[2].u_lane.total[16]$_DFFE_PP_/QN
total_n[65]            g_lane[2].u_lane.total[17]$_DFFE_PP_/QN
total_n[66]            g_lane[2].u_lane.total[18]$_DFFE_PP_/QN
total_n[67]            g_lane[2].u_lane.total[19]$_DFFE_PP_/QN
total_n[68]            g_lane[2].u_lane.total[20]$_DFFE_PP_/QN
total_n[69]            g_lane[2].u_lane.total[21]$_DFFE_PP_/QN
total_n[70]            g_lane[2].u_lane.total[22]$_DFFE_PP_/QN
total_n[71]            g_lane[2].u_lane.total[23]$_DFFE_PP_/QN
err_n[0]               g_lane[0].u_lane.err[0]$_DFFE_PP_/QN
err_n[1]               g_lane[0].u_lane.err[1]$_DFFE_PP_/QN
err_n[2]               g_lane[0].u_lane.err[2]$_DFFE_PP_/QN
err_n[3]               g_lane[0].u_lane.err[3]$_DFFE_PP_/QN
err_n[4]               g_lane[0].u_lane.err[4]$_DFFE_PP_/QN
err_n[5]               g_lane[0].u_lane.err[5]$_DFFE_PP_/QN
err_n[6]               g_lane[0].u_lane.err[6]$_DFFE_PP_/QN
err_n[7]               g_lane[0].u_lane.err[7]$_DFFE_PP_/QN
err_n[8]               g_lane[0].u_lane.err[8]$_DFFE_PP_/QN
err_n[9]               g_lane[0].u_lane.err[9]$_DFFE_PP_/QN
err_n[10]              g_lane[0].u_lane.err[10]$_DFFE_PP_/QN
err_n[11]              g_lane[0].u_lane.err[11]$_DFFE_PP_/QN
err_n[12]              g_lane[0].u_lane.err[12]$_DFFE_PP_/QN
err_n[13]              g_lane[0].u_lane.err[13]$_DFFE_PP_/QN
err_n[14]              g_lane[0].u_lane.err[14]$_DFFE_PP_/QN
err_n[15]              g_lane[0].u_lane.err[15]$_DFFE_PP_/QN
err_n[16]              g_lane[0].u_lane.err[16]$_DFFE_PP_/QN
err_n[17]              g_lane[0].u_lane.err[17]$_DFFE_PP_/QN
err_n[18]              g_lane[0].u_lane.err[18]$_DFFE_PP_/QN
err_n[19]              g_lane[0].u_lane.err[19]$_DFFE_PP_/QN
err_n[20]              g_lane[0].u_lane.err[20]$_DFFE_PP_/QN
err_n[21]              g_lane[0].u_lane.err[21]$_DFFE_PP_/QN
err_n[22]              g_lane[0].u_lane.err[22]$_DFFE_PP_/QN
err_n[23]              g_lane[0].u_lane.err[23]$_DFFE_PP_/QN
err_n[24]              g_lane[1].u_lane.err[0]$_DFFE_PP_/QN
err_n[25]              g_lane[1].u_lane.err[1]$_DFFE_PP_/QN
err_n[26]              g_lane[1].u_lane.err[2]$_DFFE_PP_/QN
err_n[27]              g_lane[1].u_lane.err[3]$_DFFE_PP_/QN
err_n[28]              g_lane[1].u_lane.err[4]$_DFFE_PP_/QN
err_n[29]              g_lane[1].u_lane.err[5]$_DFFE_PP_/QN
err_n[30]              g_lane[1].u_lane.err[6]$_DFFE_PP_/QN
err_n[31]              g_lane[1].u_lane.err[7]$_DFFE_PP_/QN
err_n[32]              g_lane[1].u_lane.err[8]$_DFFE_PP_/QN
err_n[33]              g_lane[1].u_lane.err[9]$_DFFE_PP_/QN
err_n[34]              g_lane[1].u_lane.err[10]$_DFFE_PP_/QN
err_n[35]              g_lane[1].u_lane.err[11]$_DFFE_PP_/QN
err_n[36]              g_lane[1].u_lane.err[12]$_DFFE_PP_/QN
err_n[37]              g_lane[1].u_lane.err[13]$_DFFE_PP_/QN
err_n[38]              g_lane[1].u_lane.err[14]$_DFFE_PP_/QN
err_n[39]              g_lane[1].u_lane.err[15]$_DFFE_PP_/QN
err_n[40]              g_lane[1].u_lane.err[16]$_DFFE_PP_/QN
err_n[41]              g_lane[1].u_lane.err[17]$_DFFE_PP_/QN
err_n[42]              g_lane[1].u_lane.err[18]$_DFFE_PP_/QN
err_n[43]              g_lane[1].u_lane.err[19]$_DFFE_PP_/QN
err_n[44]              g_lane[1].u_lane.err[20]$_DFFE_PP_/QN
err_n[45]              g_lane[1].u_lane.err[21]$_DFFE_PP_/QN
err_n[46]              g_lane[1].u_lane.err[22]$_DFFE_PP_/QN
err_n[47]              g_lane[1].u_lane.err[23]$_DFFE_PP_/QN
err_n[48]              g_lane[2].u_lane.err[0]$_DFFE_PP_/QN
err_n[49]              g_lane[2].u_lane.err[1]$_DFFE_PP_/QN
err_n[50]              g_lane[2].u_lane.err[2]$_DFFE_PP_/QN
err_n[51]              g_lane[2].u_lane.err[3]$_DFFE_PP_/QN
err_n[52]              g_lane[2].u_lane.err[4]$_DFFE_PP_/QN
err_n[53]              g_lane[2].u_lane.err[5]$_DFFE_PP_/QN
err_n[54]              g_lane[2].u_lane.err[6]$_DFFE_PP_/QN
err_n[55]              g_lane[2].u_lane.err[7]$_DFFE_PP_/QN
err_n[56]              g_lane[2].u_lane.err[8]$_DFFE_PP_/QN
err_n[57]              g_lane[2].u_lane.err[9]$_DFFE_PP_/QN
err_n[58]              g_lane[2].u_lane.err[10]$_DFFE_PP_/QN
err_n[59]              g_lane[2].u_lane.err[11]$_DFFE_PP_/QN
err_n[60]              g_lane[2].u_lane.err[12]$_DFFE_PP_/QN
err_n[61]              g_lane[2].u_lane.err[13]$_DFFE_PP_/QN
err_n[62]              g_lane[2].u_lane.err[14]$_DFFE_PP_/QN
err_n[63]              g_lane[2].u_lane.err[15]$_DFFE_PP_/QN
err_n[64]              g_lane[2].u_lane.err[16]$_DFFE_PP_/QN
err_n[65]              g_lane[2].u_lane.err[17]$_DFFE_PP_/QN
err_n[66]              g_lane[2].u_lane.err[18]$_DFFE_PP_/QN
err_n[67]              g_lane[2].u_lane.err[19]$_DFFE_PP_/QN
err_n[68]              g_lane[2].u_lane.err[20]$_DFFE_PP_/QN
err_n[69]              g_lane[2].u_lane.err[21]$_DFFE_PP_/QN
err_n[70]              g_lane[2].u_lane.err[22]$_DFFE_PP_/QN
err_n[71]              g_lane[2].u_lane.err[23]$_DFFE_PP_/QN
total_next[0]          g_lane[0].u_lane.total[0]$_DFFE_PP_/D
total_next[1]          g_lane[0].u_lane.total[1]$_DFFE_PP_/D
total_next[2]          g_lane[0].u_lane.total[2]$_DFFE_PP_/D
total_next[3]          g_lane[0].u_lane.total[3]$_DFFE_PP_/D
total_next[4]          g_lane[0].u_lane.total[4]$_DFFE_PP_/D
total_next[5]          g_lane[0].u_lane.total[5]$_DFFE_PP_/D
total_next[6]          g_lane[0].u_lane.total[6]$_DFFE_PP_/D
total_next[7]          g_lane[0].u_lane.total[7]$_DFFE_PP_/D
total_next[8]          g_lane[0].u_lane.total[8]$_DFFE_PP_/D
total_next[9]          g_lane[0].u_lane.total[9]$_DFFE_PP_/D
total_next[10]         g_lane[0].u_lane.total[10]$_DFFE_PP_/D
total_next[11]         g_lane[0].u_lane.total[11]$_DFFE_PP_/D
total_next[12]         g_lane[0].u_lane.total[12]$_DFFE_PP_/D
total_next[13]         g_lane[0].u_lane.total[13]$_DFFE_PP_/D
total_next[14]         g_lane[0].u_lane.total[14]$_DFFE_PP_/D
total_next[15]         g_lane[0].u_lane.total[15]$_DFFE_PP_/D
total_next[16]         g_lane[0].u_lane.total[16]$_DFFE_PP_/D
total_next[17]         g_lane[0].u_lane.total[17]$_DFFE_PP_/D
total_next[18]         g_lane[0].u_lane.total[18]$_DFFE_PP_/D
total_next[19]         g_lane[0].u_lane.total[19]$_DFFE_PP_/D
total_next[20]         g_lane[0].u_lane.total[20]$_DFFE_PP_/D
total_next[21]         g_lane[0].u_lane.total[21]$_DFFE_PP_/D
total_next[22]         g_lane[0].u_lane.total[22]$_DFFE_PP_/D
total_next[23]         g_lane[0].u_lane.total[23]$_DFFE_PP_/D
total_next[24]         g_lane[1].u_lane.total[0]$_DFFE_PP_/D
total_next[25]         g_lane[1].u_lane.total[1]$_DFFE_PP_/D
total_next[26]         g_lane[1].u_lane.total[2]$_DFFE_PP_/D
total_next[27]         g_lane[1].u_lane.total[3]$_DFFE_PP_/D
total_next[28]         g_lane[1].u_lane.total[4]$_DFFE_PP_/D
total_next[29]         g_lane[1].u_lane.total[5]$_DFFE_PP_/D
total_next[30]         g_lane[1].u_lane.total[6]$_DFFE_PP_/D
total_next[31]         g_lane[1].u_lane.total[7]$_DFFE_PP_/D
total_next[32]         g_lane[1].u_lane.total[8]$_DFFE_PP_/D
total_next[33]         g_lane[1].u_lane.total[9]$_DFFE_PP_/D
total_next[34]         g_lane[1].u_lane.total[10]$_DFFE_PP_/D
total_next[35]         g_lane[1].u_lane.total[11]$_DFFE_PP_/D
total_next[36]         g_lane[1].u_lane.total[12]$_DFFE_PP_/D
total_next[37]         g_lane[1].u_lane.total[13]$_DFFE_PP_/D
total_next[38]         g_lane[1].u_lane.total[14]$_DFFE_PP_/D
total_next[39]         g_lane[1].u_lane.total[15]$_DFFE_PP_/D
total_next[40]         g_lane[1].u_lane.total[16]$_DFFE_PP_/D
total_next[41]         g_lane[1].u_lane.total[17]$_DFFE_PP_/D
total_next[42]         g_lane[1].u_lane.total[18]$_DFFE_PP_/D
total_next[43]         g_lane[1].u_lane.total[19]$_DFFE_PP_/D
total_next[44]         g_lane[1].u_lane.total[20]$_DFFE_PP_/D
total_next[45]         g_lane[1].u_lane.total[21]$_DFFE_PP_/D
total_next[46]         g_lane[1].u_lane.total[22]$_DFFE_PP_/D
total_next[47]         g_lane[1].u_lane.total[23]$_DFFE_PP_/D
total_next[48]         g_lane[2].u_lane.total[0]$_DFFE_PP_/D
total_next[49]         g_lane[2].u_lane.total[1]$_DFFE_PP_/D
total_next[50]         g_lane[2].u_lane.total[2]$_DFFE_PP_/D
total_next[51]         g_lane[2].u_lane.total[3]$_DFFE_PP_/D
total_next[52]         g_lane[2].u_lane.total[4]$_DFFE_PP_/D
total_next[53]         g_lane[2].u_lane.total[5]$_DFFE_PP_/D
total_next[54]         g_lane[2].u_lane.total[6]$_DFFE_PP_/D
total_next[55]         g_lane[2].u_lane.total[7]$_DFFE_PP_/D
total_next[56]         g_lane[2].u_lane.total[8]$_DFFE_PP_/D
total_next[57]         g_lane[2].u_lane.total[9]$_DFFE_PP_/D
total_next[58]         g_lane[2].u_lane.total[10]$_DFFE_PP_/D
total_next[59]         g_lane[2].u_lane.total[11]$_DFFE_PP_/D
total_next[60]         g_lane[2].u_lane.total[12]$_DFFE_PP_/D
total_next[61]         g_lane[2].u_lane.total[13]$_DFFE_PP_/D
total_next[62]         g_lane[2].u_lane.total[14]$_DFFE_PP_/D
total_next[63]         g_lane[2].u_lane.total[15]$_DFFE_PP_/D
total_next[64]         g_lane[2].u_lane.total[16]$_DFFE_PP_/D
total_next[65]         g_lane[2].u_lane.total[17]$_DFFE_PP_/D
total_next[66]         g_lane[2].u_lane.total[18]$_DFFE_PP_/D
total_next[67]         g_lane[2].u_lane.total[19]$_DFFE_PP_/D
total_next[68]         g_lane[2].u_lane.total[20]$_DFFE_PP_/D
total_next[69]         g_lane[2].u_lane.total[21]$_DFFE_PP_/D
total_next[70]         g_lane[2].u_lane.total[22]$_DFFE_PP_/D
total_next[71]         g_lane[2].u_lane.total[23]$_DFFE_PP_/D
err_next[0]            g_lane[0].u_lane.err[0]$_DFFE_PP_/D
err_next[1]            g_lane[0].u_lane.err[1]$_DFFE_PP_/D
err_next[2]            g_lane[0].u_lane.err[2]$_DFFE_PP_/D
err_next[3]            g_lane[0].u_lane.err[3]$_DFFE_PP_/D
err_next[4]            g_lane[0].u_lane.err[4]$_DFFE_PP_/D
err_next[5]            g_lane[0].u_lane.err[5]$_DFFE_PP_/D
err_next[6]            g_lane[0].u_lane.err[6]$_DFFE_PP_/D
err_next[7]            g_lane[0].u_lane.err[7]$_DFFE_PP_/D
err_next[8]            g_lane[0].u_lane.err[8]$_DFFE_PP_/D
err_next[9]            g_lane[0].u_lane.err[9]$_DFFE_PP_/D
err_next[10]           g_lane[0].u_lane.err[10]$_DFFE_PP_/D
err_next[11]           g_lane[0].u_lane.err[11]$_DFFE_PP_/D
err_next[12]           g_lane[0].u_lane.err[12]$_DFFE_PP_/D
err_next[13]           g_lane[0].u_lane.err[13]$_DFFE_PP_/D
err_next[14]           g_lane[0].u_lane.err[14]$_DFFE_PP_/D
err_next[15]           g_lane[0].u_lane.err[15]$_DFFE_PP_/D
err_next[16]           g_lane[0].u_lane.err[16]$_DFFE_PP_/D
err_next[17]           g_lane[0].u_lane.err[17]$_DFFE_PP_/D
err_next[18]           g_lane[0].u_lane.err[18]$_DFFE_PP_/D
err_next[19]           g_lane[0].u_lane.err[19]$_DFFE_PP_/D
err_next[20]           g_lane[0].u_lane.err[20]$_DFFE_PP_/D
err_next[21]           g_lane[0].u_lane.err[21]$_DFFE_PP_/D
err_next[22]           g_lane[0].u_lane.err[22]$_DFFE_PP_/D
err_next[23]           g_lane[0].u_lane.err[23]$_DFFE_PP_/D
err_next[24]           g_lane[1].u_lane.err[0]$_DFFE_PP_/D
err_next[25]           g_lane[1].u_lane.err[1]$_DFFE_PP_/D
err_next[26]           g_lane[1].u_lane.err[2]$_DFFE_PP_/D
err_next[27]           g_lane[1].u_lane.err[3]$_DFFE_PP_/D
err_next[28]           g_lane[1].u_lane.err[4]$_DFFE_PP_/D
err_next[29]           g_lane[1].u_lane.err[5]$_DFFE_PP_/D
err_next[30]           g_lane[1].u_lane.err[6]$_DFFE_PP_/D
err_next[31]           g_lane[1].u_lane.err[7]$_DFFE_PP_/D
err_next[32]           g_lane[1].u_lane.err[8]$_DFFE_PP_/D
err_next[33]           g_lane[1].u_lane.err[9]$_DFFE_PP_/D
err_next[34]           g_lane[1].u_lane.err[10]$_DFFE_PP_/D
err_next[35]           g_lane[1].u_lane.err[11]$_DFFE_PP_/D
err_next[36]           g_lane[1].u_lane.err[12]$_DFFE_PP_/D
err_next[37]           g_lane[1].u_lane.err[13]$_DFFE_PP_/D
err_next[38]           g_lane[1].u_lane.err[14]$_DFFE_PP_/D
err_next[39]           g_lane[1].u_lane.err[15]$_DFFE_PP_/D
err_next[40]           g_lane[1].u_lane.err[16]$_DFFE_PP_/D
err_next[41]           g_lane[1].u_lane.err[17]$_DFFE_PP_/D
err_next[42]           g_lane[1].u_lane.err[18]$_DFFE_PP_/D
err_next[43]           g_lane[1].u_lane.err[19]$_DFFE_PP_/D
err_next[44]           g_lane[1].u_lane.err[20]$_DFFE_PP_/D
err_next[45]           g_lane[1].u_lane.err[21]$_DFFE_PP_/D
err_next[46]           g_lane[1].u_lane.err[22]$_DFFE_PP_/D
err_next[47]           g_lane[1].u_lane.err[23]$_DFFE_PP_/D
err_next[48]           g_lane[2].u_lane.err[0]$_DFFE_PP_/D
err_next[49]           g_lane[2].u_lane.err[1]$_DFFE_PP_/D
err_next[50]           g_lane[2].u_lane.err[2]$_DFFE_PP_/D
err_next[51]           g_lane[2].u_lane.err[3]$_DFFE_PP_/D
err_next[52]           g_lane[2].u_lane.err[4]$_DFFE_PP_/D
err_next[53]           g_lane[2].u_lane.err[5]$_DFFE_PP_/D
err_next[54]           g_lane[2].u_lane.err[6]$_DFFE_PP_/D
err_next[55]           g_lane[2].u_lane.err[7]$_DFFE_PP_/D
err_next[56]           g_lane[2].u_lane.err[8]$_DFFE_PP_/D
err_next[57]           g_lane[2].u_lane.err[9]$_DFFE_PP_/D
err_next[58]           g_lane[2].u_lane.err[10]$_DFFE_PP_/D
err_next[59]           g_lane[2].u_lane.err[11]$_DFFE_PP_/D
err_next[60]           g_lane[2].u_lane.err[12]$_DFFE_PP_/D
err_next[61]           g_lane[2].u_lane.err[13]$_DFFE_PP_/D
err_next[62]           g_lane[2].u_lane.err[14]$_DFFE_PP_/D
err_next[63]           g_lane[2].u_lane.err[15]$_DFFE_PP_/D
err_next[64]           g_lane[2].u_lane.err[16]$_DFFE_PP_/D
err_next[65]           g_lane[2].u_lane.err[17]$_DFFE_PP_/D
err_next[66]           g_lane[2].u_lane.err[18]$_DFFE_PP_/D
err_next[67]           g_lane[2].u_lane.err[19]$_DFFE_PP_/D
err_next[68]           g_lane[2].u_lane.err[20]$_DFFE_PP_/D
err_next[69]           g_lane[2].u_lane.err[21]$_DFFE_PP_/D
err_next[70]           g_lane[2].u_lane.err[22]$_DFFE_PP_/D
err_next[71]           g_lane[2].u_lane.err[23]$_DFFE_PP_/D
err_valid_n            g_lane[0].u_lane.err_valid$_DFF_P_/QN
lane_en_n[0]           g_lane[0].u_lane.out_ctx[0]$_DFFE_PP_/QN
lane_en_n[1]           g_lane[0].u_lane.out_ctx[1]$_DFFE_PP_/QN
lane_en_n[2]           g_lane[0].u_lane.out_ctx[2]$_DFFE_PP_/QN
sel_lane_n[0]          u_select.sel_lane[0]$_DFFE_PP_/QN
sel_lane_n[1]          u_select.sel_lane[1]$_DFFE_PP_/QN
sel_lane_next[0]       u_select.sel_lane[0]$_DFFE_PP_/D
sel_lane_next[1]       u_select.sel_lane[1]$_DFFE_PP_/D
