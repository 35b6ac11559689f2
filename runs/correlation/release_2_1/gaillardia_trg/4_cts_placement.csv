corner,delay,endpoint,signoff_slack,stage_slack,difference
slow,max,u_pack/pack_data[60]$_SDFF_PN0_/D,0.7107,1.1173,0.4066
slow,max,u_acq/u_read/gen_entry[2].u_entry_gate/u_cell/GATE,0.7659,0.8625,0.0966
slow,max,u_pack/pack_data[61]$_SDFF_PN0_/D,0.8111,1.1351,0.3240
slow,max,u_trigger/u_queue/g_entry[7].u_entry_gate/u_cell/GATE,0.8166,0.9828,0.1662
slow,max,u_acq/u_read/gen_entry[5].u_entry_gate/u_cell/GATE,0.8438,0.7293,-0.1145
slow,max,u_pack/pack_data[62]$_DFF_P_/D,0.8621,1.2256,0.3635
slow,max,u_acq/u_read/gen_entry[4].u_entry_gate/u_cell/GATE,0.8737,0.9379,0.0642
slow,max,u_acq/acq_state[0]$_DFFE_PN0P_/D,0.9184,0.8738,-0.0446
slow,max,u_acq/acq_state[1]$_DFFE_PN0P_/D,0.9225,0.8681,-0.0544
slow,max,u_trigger/u_queue/g_entry[5].u_entry_gate/u_cell/GATE,0.9488,1.1324,0.1836
slow,max,u_acq/u_read/gen_entry[0].u_entry_gate/u_cell/GATE,0.9914,1.0021,0.0107
slow,max,u_acq/u_read/gen_entry[3].u_entry_gate/u_cell/GATE,1.0238,1.0398,0.0160
slow,max,u_trigger/u_queue/g_entry[2].u_entry_gate/u_cell/GATE,1.0253,1.1325,0.1072
slow,max,u_acq/u_read/outstanding[2]$_DFF_PN0_/D,1.0443,1.0804,0.0361
slow,max,u_trigger/u_queue/g_entry[4].u_entry_gate/u_cell/GATE,1.0491,1.2106,0.1615
slow,max,u_trigger/u_queue/g_entry[6].u_entry_gate/u_cell/GATE,1.0540,1.0686,0.0146
slow,max,u_acq/u_read/gen_entry[1].u_entry_gate/u_cell/GATE,1.0548,0.9188,-0.1360
slow,max,u_acq/u_read/lines_to_request[7]$_DFF_PN0_/D,1.0716,1.2676,0.1960
slow,max,u_acq/u_read/u_port_gate/u_cell/GATE,1.0874,1.3062,0.2188
slow,max,u_acq/u_read/lines_to_request[11]$_DFF_PN0_/D,1.0922,1.2768,0.1846
slow,max,u_acq/u_read/lines_to_request[4]$_DFF_PN0_/D,1.1001,1.2861,0.1860
slow,max,u_acq/u_read/lines_to_request[8]$_DFF_PN0_/D,1.1065,1.2984,0.1919
slow,max,u_acq/u_read/lines_to_request[3]$_DFF_PN0_/D,1.1121,1.2991,0.1870
slow,max,u_trigger/u_queue/g_entry[3].u_entry_gate/u_cell/GATE,1.1125,1.2777,0.1652
slow,max,u_acq/u_read/lines_to_request[6]$_DFF_PN0_/D,1.1141,1.2935,0.1794
slow,max,u_acq/u_read/lines_to_request[10]$_DFF_PN0_/D,1.1156,1.2960,0.1804
slow,max,u_trigger/u_queue/g_entry[1].u_entry_gate/u_cell/GATE,1.1176,1.1828,0.0652
slow,max,u_trigger/u_queue/g_entry[0].u_entry_gate/u_cell/GATE,1.1243,1.1943,0.0700
slow,max,u_acq/u_read/queue_count[2]$_DFF_PN0_/D,1.1560,1.1518,-0.0042
slow,max,u_acq/u_read/u_count_gate/u_cell/GATE,1.2531,1.5598,0.3067
slow,max,u_acq/u_read/outstanding[1]$_DFF_PN0_/D,1.2922,1.3170,0.0248
slow,max,u_acq/u_read/lines_to_request[0]$_DFF_PN0_/D,1.4022,1.5574,0.1552
slow,max,u_acq/u_read/queue_count[1]$_DFF_PN0_/D,1.4236,1.4058,-0.0178
slow,max,u_band3/scan_in[0],1.4253,1.2256,-0.1997
slow,max,u_acq/u_read/lines_to_request[9]$_DFF_PN0_/D,1.4445,1.6047,0.1602
slow,max,u_acq/u_read/lines_to_request[12]$_DFF_PN0_/D,1.4521,1.6057,0.1536
slow,max,u_band3/scan_in[3],1.4688,1.1525,-0.3163
slow,max,u_acq/u_read/lines_to_request[2]$_DFF_PN0_/D,1.4773,1.6355,0.1582
slow,max,u_band3/scan_in[1],1.4776,1.1823,-0.2953
slow,max,u_acq/u_read/lines_to_request[5]$_DFF_PN0_/D,1.4808,1.6386,0.1578
slow,max,u_acq/u_read/queue_count[0]$_DFF_PN0_/D,1.5719,1.5545,-0.0174
slow,max,u_band3/scan_in[2],1.6488,1.2718,-0.3770
slow,max,u_sum/g_band[0].fp_word[63]$_DFF_P_/SCD,1.6615,1.6834,0.0219
slow,max,u_acq/u_read/queue_head[2]$_DFFE_PN0P_/D,1.6649,1.6478,-0.0171
slow,max,u_band2/scan_in[0],1.6809,1.4882,-0.1927
slow,max,u_acq/u_read/queue_head[1]$_DFFE_PN0P_/D,1.6922,1.6722,-0.0200
slow,max,u_trigger/u_queue/overflow_event$_DFF_PN0_/D,1.6950,1.8331,0.1381
slow,max,u_acq/u_read/queue_tail[2]$_DFFE_PN0P_/D,1.6998,1.5999,-0.0999
slow,max,u_acq/u_read/queue_tail[1]$_DFFE_PN0P_/D,1.7104,1.6255,-0.0849
slow,max,u_acq/u_read/queue_tail[0]$_DFFE_PN0P_/D,1.7146,1.6444,-0.0702
slow,max,u_band2/scan_in[1],1.7262,1.4447,-0.2815
slow,max,u_band1/scan_in[1],1.7670,1.5235,-0.2435
slow,max,u_band2/scan_in[2],1.7704,1.5908,-0.1796
slow,max,u_sum/sum_lt_data[32]$_DFF_P_/D,1.7719,1.9928,0.2209
slow,max,u_band1/scan_in[0],1.7733,1.5391,-0.2342
slow,max,u_acq/line_address[0]$_DFF_PN0_/D,1.7760,2.1168,0.3408
slow,max,u_trigger/u_queue/write_pointer[2]$_DFFE_PN0P_/D,1.7791,1.8532,0.0741
slow,max,u_acq/u_read/lines_to_request[1]$_DFF_PN0_/D,1.7931,1.9460,0.1529
slow,max,u_trigger/u_queue/write_pointer[3]$_DFFE_PN0P_/D,1.8057,1.8399,0.0342
slow,max,u_acq/u_read/queue_head[0]$_DFFE_PN0P_/D,1.8150,1.8013,-0.0137
slow,max,u_acq/u_read/outstanding[0]$_DFF_PN0_/D,1.8197,1.7755,-0.0442
slow,max,u_band1/scan_in[2],1.8255,1.5814,-0.2441
slow,max,u_band2/scan_in[3],1.8388,1.5526,-0.2862
slow,max,u_acq/line_address[11]$_DFF_PN0_/D,1.8517,2.1581,0.3064
slow,max,u_sum/sum_lt_data[25]$_DFF_P_/D,1.8580,2.0936,0.2356
slow,max,rd_data[37],1.8837,2.3949,0.5112
slow,max,rd_data[2],1.8915,2.5421,0.6506
slow,max,u_sum/sum_lt_data[30]$_DFF_P_/D,1.9181,2.1006,0.1825
slow,max,rd_data[39],1.9211,2.4399,0.5188
slow,max,u_trigger/u_queue/write_pointer[0]$_DFFE_PN0P_/D,1.9241,1.9745,0.0504
slow,max,u_trigger/u_queue/read_pointer[3]$_DFFE_PN0P_/D,1.9377,2.1213,0.1836
slow,max,u_trigger/u_queue/write_pointer[1]$_DFFE_PN0P_/D,1.9425,1.9870,0.0445
slow,max,u_sum/sum_lt_data[31]$_DFF_P_/D,1.9426,2.1065,0.1639
slow,max,u_sum/sum_lt_data[29]$_DFF_P_/D,1.9473,2.1669,0.2196
slow,max,u_acq/line_address[1]$_DFF_PN0_/D,1.9493,2.2469,0.2976
slow,max,u_acq/line_address[10]$_DFF_PN0_/D,1.9603,2.2697,0.3094
slow,max,scan_out[14],1.9678,2.2933,0.3255
slow,max,u_acq/line_address[6]$_DFF_PN0_/D,1.9803,2.2820,0.3017
slow,max,u_acq/line_address[3]$_DFF_PN0_/D,1.9807,2.2810,0.3003
slow,max,u_sum/sum_lt_data[24]$_DFF_P_/D,1.9828,2.1642,0.1814
slow,max,u_sum/sum_lt_data[28]$_DFF_P_/D,1.9879,2.1640,0.1761
slow,max,u_pack/pack_data[63]$_DFF_P_/D,1.9893,2.2642,0.2749
slow,max,u_sum/sum_lt_data[27]$_DFF_P_/D,1.9907,2.1707,0.1800
slow,max,u_trigger/u_queue/read_pointer[2]$_DFFE_PN0P_/D,1.9916,2.3856,0.3940
slow,max,u_acq/line_address[9]$_DFF_PN0_/D,2.0177,2.3128,0.2951
slow,max,u_acq/line_address[2]$_DFF_PN0_/D,2.0202,2.3110,0.2908
slow,max,u_sum/sum_lt_data[26]$_DFF_P_/D,2.0257,2.1853,0.1596
slow,max,u_acq/line_address[5]$_DFF_PN0_/D,2.0636,2.3690,0.3054
slow,max,scan_out[7],2.0709,2.6075,0.5366
slow,max,u_band1/scan_in[3],2.0979,1.8007,-0.2972
slow,max,scan_out[13],2.1020,2.4622,0.3602
slow,max,rd_data[11],2.1063,2.4675,0.3612
slow,max,u_acq/line_address[4]$_DFF_PN0_/D,2.1134,2.4135,0.3001
slow,max,rd_data[9],2.1147,2.5463,0.4316
slow,max,u_acq/line_address[7]$_DFF_PN0_/D,2.1154,2.4184,0.3030
slow,max,u_acq/line_address[8]$_DFF_PN0_/D,2.1192,2.4220,0.3028
slow,max,rd_data[0],2.1293,2.5200,0.3907
slow,max,u_acq/u_read/spine_data[28]$_DFF_P_/D,2.1680,2.8230,0.6550
slow,max,u_trigger/u_queue/slot_count[6]$_DFF_PN0_/RESET_B,2.1736,2.1099,-0.0637
slow,max,u_trigger/u_queue/slot_count[5]$_DFF_PN0_/RESET_B,2.1746,2.1126,-0.0620
fast,min,u_acq/u_pair0/line_data[27]$_DFF_P_/D,0.0236,0.2700,0.2464
fast,min,u_acq/u_pair1/line_data[0]$_DFF_P_/D,0.0248,0.0922,0.0674
fast,min,u_acq/u_pair0/line_data[26]$_DFF_P_/D,0.0267,0.2647,0.2380
fast,min,u_acq/u_pair0/line_data[24]$_DFF_P_/D,0.0284,0.2596,0.2312
fast,min,u_acq/u_pair0/line_data[17]$_DFF_P_/D,0.0346,0.1752,0.1406
fast,min,u_acq/u_pair0/line_data[0]$_DFF_P_/D,0.0460,0.1287,0.0827
fast,min,u_acq/u_pair0/line_data[1]$_DFF_P_/D,0.0509,0.1634,0.1125
fast,min,u_acq/u_pair1/line_data[15]$_DFF_P_/SCD,0.0565,0.2123,0.1558
fast,min,u_acq/u_pair0/line_data[4]$_DFF_P_/D,0.0571,0.1616,0.1045
fast,min,u_acq/u_pair0/line_data[25]$_DFF_P_/D,0.0591,0.2718,0.2127
fast,min,u_acq/u_pair1/line_data[44]$_DFF_P_/D,0.0603,0.1768,0.1165
fast,min,u_acq/u_pair1/line_data[23]$_DFF_P_/D,0.0610,0.2332,0.1722
fast,min,u_acq/u_pair1/line_data[16]$_DFF_P_/D,0.0612,0.1488,0.0876
fast,min,u_acq/u_pair0/line_data[35]$_DFF_P_/D,0.0620,0.3331,0.2711
fast,min,u_acq/u_pair1/line_data[33]$_DFF_P_/SCD,0.0634,0.4772,0.4138
fast,min,u_acq/u_pair0/line_data[23]$_DFF_P_/D,0.0646,0.2741,0.2095
fast,min,u_acq/u_pair2/line_data[53]$_DFF_P_/SCD,0.0650,0.1557,0.0907
fast,min,u_acq/u_pair1/line_data[5]$_DFF_P_/SCD,0.0653,0.1412,0.0759
fast,min,u_acq/u_pair0/line_data[29]$_DFF_P_/D,0.0656,0.2723,0.2067
fast,min,u_acq/u_read/gen_entry[3].entry_data[37]$_DFF_P_/D,0.0660,0.1516,0.0856
fast,min,u_acq/u_pair2/line_data[56]$_DFF_P_/D,0.0673,0.1592,0.0919
fast,min,u_acq/u_pair1/line_data[18]$_DFF_P_/D,0.0674,0.1271,0.0597
fast,min,u_acq/u_pair0/line_data[2]$_DFF_P_/D,0.0683,0.2222,0.1539
fast,min,u_acq/u_pair0/line_data[44]$_DFF_P_/D,0.0687,0.2058,0.1371
fast,min,u_acq/u_read/gen_entry[3].entry_data[41]$_DFF_P_/D,0.0691,0.1230,0.0539
fast,min,u_acq/u_pair1/line_data[13]$_DFF_P_/D,0.0696,0.1625,0.0929
fast,min,u_acq/u_pair1/line_data[27]$_DFF_P_/D,0.0709,0.3001,0.2292
fast,min,u_acq/acq_count[3]$_DFF_PN0_/SCD,0.0721,0.0988,0.0267
fast,min,u_acq/u_pair1/line_data[5]$_DFF_P_/D,0.0745,0.2447,0.1702
fast,min,u_acq/u_pair1/line_data[24]$_DFF_P_/D,0.0748,0.2847,0.2099
fast,min,u_acq/u_read/gen_entry[3].entry_data[39]$_DFF_P_/D,0.0758,0.1553,0.0795
fast,min,u_acq/u_pair1/line_data[26]$_DFF_P_/D,0.0769,0.2900,0.2131
fast,min,u_acq/u_pair0/line_data[16]$_DFF_P_/D,0.0787,0.1809,0.1022
fast,min,u_acq/u_pair0/line_data[7]$_DFF_P_/D,0.0789,0.2300,0.1511
fast,min,u_acq/u_read/read_bank[0]$_DFF_PN0_/SCD,0.0810,0.1208,0.0398
fast,min,u_acq/u_pair1/line_data[15]$_DFF_P_/D,0.0810,0.1695,0.0885
fast,min,u_acq/u_pair1/line_data[1]$_DFF_P_/D,0.0812,0.1862,0.1050
fast,min,u_acq/u_pair1/line_data[25]$_DFF_P_/D,0.0823,0.2956,0.2133
fast,min,u_trigger/u_queue/g_entry[6].line[13]$_DFF_P_/SCD,0.0827,0.1162,0.0335
fast,min,u_east/out_data[61]$_DFF_PN0_/SCD,0.0841,0.1460,0.0619
fast,min,u_acq/u_pair1/line_data[29]$_DFF_P_/D,0.0862,0.3000,0.2138
fast,min,u_acq/u_pair0/line_data[12]$_DFF_P_/D,0.0883,0.1684,0.0801
fast,min,u_trigger/u_queue/g_entry[6].sample[1]$_DFF_P_/SCD,0.0896,0.1168,0.0272
fast,min,u_east/cross_data[62]$_DFF_P_/SCD,0.0898,0.1585,0.0687
fast,min,u_acq/u_pair1/line_data[8]$_DFF_P_/SCD,0.0902,0.2443,0.1541
fast,min,u_trigger/u_queue/g_entry[1].line[15]$_DFF_P_/SCD,0.0909,0.1168,0.0259
fast,min,u_trigger/line_count[13]$_DFF_PN0_/SCD,0.0911,0.0924,0.0013
fast,min,u_acq/u_pair0/line_data[13]$_DFF_P_/D,0.0911,0.2008,0.1097
fast,min,u_acq/u_pair0/line_data[10]$_DFF_P_/D,0.0913,0.2296,0.1383
fast,min,u_acq/u_read/gen_entry[3].entry_data[45]$_DFF_P_/SCD,0.0917,0.1252,0.0335
fast,min,u_apb/prdata[7]$_DFF_PN0_/RESET_B,0.0920,0.0978,0.0058
fast,min,u_apb/prdata[5]$_DFF_PN0_/RESET_B,0.0925,0.0950,0.0025
fast,min,u_trigger/u_queue/g_entry[0].line[15]$_DFF_P_/SCD,0.0925,0.1180,0.0255
fast,min,u_apb/prdata[4]$_DFF_PN0_/RESET_B,0.0926,0.0952,0.0026
fast,min,u_trigger/u_queue/g_entry[2].line[12]$_DFF_P_/SCD,0.0926,0.1223,0.0297
fast,min,u_acq/u_read/gen_entry[3].entry_data[40]$_DFF_P_/SCD,0.0930,0.1265,0.0335
fast,min,u_acq/u_read/gen_entry[3].entry_data[44]$_DFF_P_/SCD,0.0932,0.1270,0.0338
fast,min,u_acq/u_pair0/line_data[6]$_DFF_P_/D,0.0934,0.2341,0.1407
fast,min,u_acq/u_read/gen_entry[3].entry_data[62]$_DFF_P_/SCD,0.0934,0.1256,0.0322
fast,min,u_trigger/u_queue/g_entry[2].line[2]$_DFF_P_/SCD,0.0936,0.1317,0.0381
fast,min,u_acq/u_read/gen_entry[2].entry_data[39]$_DFF_P_/D,0.0938,0.1443,0.0505
fast,min,u_acq/u_pair1/read_data[2]$_DFF_P_/SCD,0.0948,0.1493,0.0545
fast,min,u_acq/u_read/gen_entry[3].entry_data[46]$_DFF_P_/SCD,0.0948,0.1245,0.0297
fast,min,u_acq/u_pair1/line_data[10]$_DFF_P_/D,0.0949,0.2518,0.1569
fast,min,u_apb/prdata[10]$_DFF_PN0_/D,0.0951,0.1111,0.0160
fast,min,u_acq/u_read/gen_entry[3].entry_data[17]$_DFF_P_/SCD,0.0953,0.1261,0.0308
fast,min,u_acq/u_read/gen_entry[3].entry_data[59]$_DFF_P_/SCD,0.0954,0.1294,0.0340
fast,min,u_acq/u_read/gen_entry[3].entry_data[16]$_DFF_P_/SCD,0.0955,0.1303,0.0348
fast,min,u_acq/u_read/gen_entry[3].entry_data[18]$_DFF_P_/SCD,0.0959,0.1268,0.0309
fast,min,u_acq/u_read/gen_entry[3].entry_data[56]$_DFF_P_/SCD,0.0962,0.1312,0.0350
fast,min,u_apb/prdata[12]$_DFF_PN0_/D,0.0962,0.1135,0.0173
fast,min,u_acq/u_pair1/line_data[20]$_DFF_P_/D,0.0966,0.1574,0.0608
fast,min,u_acq/u_read/gen_entry[3].entry_data[33]$_DFF_P_/SCD,0.0968,0.1305,0.0337
fast,min,u_trigger/slot_delay[3]$_DFF_PN0_/SCD,0.0969,0.1174,0.0205
fast,min,u_acq/u_pair0/line_data[21]$_DFF_P_/D,0.0969,0.1965,0.0996
fast,min,u_acq/u_read/gen_entry[3].entry_data[20]$_DFF_P_/SCD,0.0969,0.1228,0.0259
fast,min,u_acq/u_read/gen_entry[3].entry_data[61]$_DFF_P_/SCD,0.0971,0.1313,0.0342
fast,min,u_acq/u_read/gen_entry[3].entry_data[22]$_DFF_P_/SCD,0.0974,0.1316,0.0342
fast,min,u_acq/u_read/gen_entry[3].entry_data[3]$_DFF_P_/SCD,0.0977,0.1306,0.0329
fast,min,u_apb/prdata[2]$_DFF_PN0_/D,0.0977,0.1104,0.0127
fast,min,u_acq/u_pair1/line_data[2]$_DFF_P_/D,0.0978,0.2474,0.1496
fast,min,u_apb/prdata[0]$_DFF_PN0_/D,0.0984,0.1122,0.0138
fast,min,u_apb/prdata[6]$_DFF_PN0_/D,0.0989,0.1131,0.0142
fast,min,u_acq/u_read/gen_entry[3].entry_data[49]$_DFF_P_/SCD,0.0991,0.1338,0.0347
fast,min,u_apb/prdata[11]$_DFF_PN0_/D,0.0995,0.1144,0.0149
fast,min,u_acq/u_read/gen_entry[3].entry_data[60]$_DFF_P_/SCD,0.0996,0.1242,0.0246
fast,min,u_trigger/u_queue/g_entry[1].line[0]$_DFF_P_/SCD,0.0998,0.1344,0.0346
fast,min,u_acq/u_read/gen_entry[3].entry_data[41]$_DFF_P_/SCD,0.0998,0.1354,0.0356
fast,min,u_apb/prdata[7]$_DFF_PN0_/D,0.1001,0.1162,0.0161
fast,min,u_acq/u_pair0/line_data[18]$_DFF_P_/D,0.1005,0.1706,0.0701
fast,min,u_trigger/u_queue/slot_count[12]$_DFF_PN0_/SCD,0.1005,0.1047,0.0042
fast,min,u_acq/u_read/gen_entry[3].entry_data[25]$_DFF_P_/SCD,0.1006,0.1265,0.0259
fast,min,u_acq/u_read/gen_entry[3].entry_data[53]$_DFF_P_/SCD,0.1008,0.1263,0.0255
fast,min,u_sum/fp_capture_valid[2]$_DFF_PN0_/SCD,0.1009,0.1241,0.0232
fast,min,u_acq/u_read/gen_entry[3].entry_data[52]$_DFF_P_/SCD,0.1012,0.1258,0.0246
fast,min,u_acq/u_read/gen_entry[3].entry_data[37]$_DFF_P_/SCD,0.1012,0.1241,0.0229
fast,min,u_acq/u_read/gen_entry[3].entry_data[4]$_DFF_P_/SCD,0.1013,0.1345,0.0332
fast,min,u_acq/u_read/gen_entry[3].entry_data[58]$_DFF_P_/SCD,0.1019,0.1253,0.0233
fast,min,u_acq/u_read/gen_entry[3].entry_data[9]$_DFF_P_/SCD,0.1020,0.1238,0.0218
fast,min,u_acq/u_read/gen_entry[3].entry_data[48]$_DFF_P_/SCD,0.1022,0.1339,0.0317
