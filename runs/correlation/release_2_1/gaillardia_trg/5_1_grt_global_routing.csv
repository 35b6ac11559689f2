corner,delay,endpoint,signoff_slack,stage_slack,difference
slow,max,u_pack/pack_data[60]$_SDFF_PN0_/D,0.7107,1.2410,0.5303
slow,max,u_acq/u_read/gen_entry[2].u_entry_gate/u_cell/GATE,0.7659,0.8399,0.0740
slow,max,u_pack/pack_data[61]$_SDFF_PN0_/D,0.8111,1.2410,0.4299
slow,max,u_trigger/u_queue/g_entry[7].u_entry_gate/u_cell/GATE,0.8166,0.8301,0.0135
slow,max,u_acq/u_read/gen_entry[5].u_entry_gate/u_cell/GATE,0.8438,0.7401,-0.1037
slow,max,u_pack/pack_data[62]$_DFF_P_/D,0.8621,1.4220,0.5599
slow,max,u_acq/u_read/gen_entry[4].u_entry_gate/u_cell/GATE,0.8737,0.9361,0.0624
slow,max,u_acq/acq_state[0]$_DFFE_PN0P_/D,0.9184,1.0480,0.1296
slow,max,u_acq/acq_state[1]$_DFFE_PN0P_/D,0.9225,1.0411,0.1186
slow,max,u_trigger/u_queue/g_entry[5].u_entry_gate/u_cell/GATE,0.9488,0.8808,-0.0680
slow,max,u_acq/u_read/gen_entry[0].u_entry_gate/u_cell/GATE,0.9914,0.7022,-0.2892
slow,max,u_acq/u_read/gen_entry[3].u_entry_gate/u_cell/GATE,1.0238,0.9835,-0.0403
slow,max,u_trigger/u_queue/g_entry[2].u_entry_gate/u_cell/GATE,1.0253,0.9417,-0.0836
slow,max,u_acq/u_read/outstanding[2]$_DFF_PN0_/D,1.0443,0.9382,-0.1061
slow,max,u_trigger/u_queue/g_entry[4].u_entry_gate/u_cell/GATE,1.0491,0.9769,-0.0722
slow,max,u_trigger/u_queue/g_entry[6].u_entry_gate/u_cell/GATE,1.0540,0.8809,-0.1731
slow,max,u_acq/u_read/gen_entry[1].u_entry_gate/u_cell/GATE,1.0548,0.9299,-0.1249
slow,max,u_acq/u_read/lines_to_request[7]$_DFF_PN0_/D,1.0716,1.0566,-0.0150
slow,max,u_acq/u_read/u_port_gate/u_cell/GATE,1.0874,1.2728,0.1854
slow,max,u_acq/u_read/lines_to_request[11]$_DFF_PN0_/D,1.0922,1.0524,-0.0398
slow,max,u_acq/u_read/lines_to_request[4]$_DFF_PN0_/D,1.1001,1.0817,-0.0184
slow,max,u_acq/u_read/lines_to_request[8]$_DFF_PN0_/D,1.1065,1.1014,-0.0051
slow,max,u_acq/u_read/lines_to_request[3]$_DFF_PN0_/D,1.1121,1.1126,0.0005
slow,max,u_trigger/u_queue/g_entry[3].u_entry_gate/u_cell/GATE,1.1125,1.0485,-0.0640
slow,max,u_acq/u_read/lines_to_request[6]$_DFF_PN0_/D,1.1141,1.1006,-0.0135
slow,max,u_acq/u_read/lines_to_request[10]$_DFF_PN0_/D,1.1156,1.0866,-0.0290
slow,max,u_trigger/u_queue/g_entry[1].u_entry_gate/u_cell/GATE,1.1176,0.9888,-0.1288
slow,max,u_trigger/u_queue/g_entry[0].u_entry_gate/u_cell/GATE,1.1243,1.0098,-0.1145
slow,max,u_acq/u_read/queue_count[2]$_DFF_PN0_/D,1.1560,0.9073,-0.2487
slow,max,u_acq/u_read/u_count_gate/u_cell/GATE,1.2531,1.4000,0.1469
slow,max,u_acq/u_read/outstanding[1]$_DFF_PN0_/D,1.2922,1.1986,-0.0936
slow,max,u_acq/u_read/lines_to_request[0]$_DFF_PN0_/D,1.4022,1.4101,0.0079
slow,max,u_acq/u_read/queue_count[1]$_DFF_PN0_/D,1.4236,1.1669,-0.2567
slow,max,u_band3/scan_in[0],1.4253,1.4000,-0.0253
slow,max,u_acq/u_read/lines_to_request[9]$_DFF_PN0_/D,1.4445,1.3886,-0.0558
slow,max,u_acq/u_read/lines_to_request[12]$_DFF_PN0_/D,1.4521,1.4578,0.0057
slow,max,u_band3/scan_in[3],1.4688,1.4015,-0.0673
slow,max,u_acq/u_read/lines_to_request[2]$_DFF_PN0_/D,1.4773,1.5042,0.0269
slow,max,u_band3/scan_in[1],1.4776,1.3810,-0.0966
slow,max,u_acq/u_read/lines_to_request[5]$_DFF_PN0_/D,1.4808,1.4983,0.0175
slow,max,u_acq/u_read/queue_count[0]$_DFF_PN0_/D,1.5719,1.4151,-0.1568
slow,max,u_band3/scan_in[2],1.6488,1.6428,-0.0060
slow,max,u_sum/g_band[0].fp_word[63]$_DFF_P_/SCD,1.6615,1.5950,-0.0665
slow,max,u_acq/u_read/queue_head[2]$_DFFE_PN0P_/D,1.6649,1.5598,-0.1051
slow,max,u_band2/scan_in[0],1.6809,1.6881,0.0072
slow,max,u_acq/u_read/queue_head[1]$_DFFE_PN0P_/D,1.6922,1.5618,-0.1304
slow,max,u_trigger/u_queue/overflow_event$_DFF_PN0_/D,1.6950,1.6484,-0.0466
slow,max,u_acq/u_read/queue_tail[2]$_DFFE_PN0P_/D,1.6998,1.5226,-0.1772
slow,max,u_acq/u_read/queue_tail[1]$_DFFE_PN0P_/D,1.7104,1.5960,-0.1144
slow,max,u_acq/u_read/queue_tail[0]$_DFFE_PN0P_/D,1.7146,1.6100,-0.1046
slow,max,u_band2/scan_in[1],1.7262,1.6505,-0.0757
slow,max,u_band1/scan_in[1],1.7670,1.6993,-0.0677
slow,max,u_band2/scan_in[2],1.7704,1.7779,0.0075
slow,max,u_sum/sum_lt_data[32]$_DFF_P_/D,1.7719,1.2554,-0.5165
slow,max,u_band1/scan_in[0],1.7733,1.7132,-0.0601
slow,max,u_acq/line_address[0]$_DFF_PN0_/D,1.7760,1.7889,0.0129
slow,max,u_trigger/u_queue/write_pointer[2]$_DFFE_PN0P_/D,1.7791,1.7122,-0.0669
slow,max,u_acq/u_read/lines_to_request[1]$_DFF_PN0_/D,1.7931,1.8107,0.0176
slow,max,u_trigger/u_queue/write_pointer[3]$_DFFE_PN0P_/D,1.8057,1.6487,-0.1570
slow,max,u_acq/u_read/queue_head[0]$_DFFE_PN0P_/D,1.8150,1.7057,-0.1093
slow,max,u_acq/u_read/outstanding[0]$_DFF_PN0_/D,1.8197,1.6663,-0.1534
slow,max,u_band1/scan_in[2],1.8255,1.7908,-0.0347
slow,max,u_band2/scan_in[3],1.8388,1.7973,-0.0415
slow,max,u_acq/line_address[11]$_DFF_PN0_/D,1.8517,1.8162,-0.0355
slow,max,u_sum/sum_lt_data[25]$_DFF_P_/D,1.8580,1.3494,-0.5086
slow,max,rd_data[37],1.8837,2.2250,0.3413
slow,max,rd_data[2],1.8915,2.1281,0.2366
slow,max,u_sum/sum_lt_data[30]$_DFF_P_/D,1.9181,1.3562,-0.5619
slow,max,rd_data[39],1.9211,2.2989,0.3778
slow,max,u_trigger/u_queue/write_pointer[0]$_DFFE_PN0P_/D,1.9241,1.8174,-0.1067
slow,max,u_trigger/u_queue/read_pointer[3]$_DFFE_PN0P_/D,1.9377,1.7722,-0.1655
slow,max,u_trigger/u_queue/write_pointer[1]$_DFFE_PN0P_/D,1.9425,1.8347,-0.1078
slow,max,u_sum/sum_lt_data[31]$_DFF_P_/D,1.9426,1.3456,-0.5970
slow,max,u_sum/sum_lt_data[29]$_DFF_P_/D,1.9473,1.4189,-0.5284
slow,max,u_acq/line_address[1]$_DFF_PN0_/D,1.9493,1.8948,-0.0545
slow,max,u_acq/line_address[10]$_DFF_PN0_/D,1.9603,1.9348,-0.0255
slow,max,scan_out[14],1.9678,1.9952,0.0274
slow,max,u_acq/line_address[6]$_DFF_PN0_/D,1.9803,1.9328,-0.0475
slow,max,u_acq/line_address[3]$_DFF_PN0_/D,1.9807,1.9450,-0.0357
slow,max,u_sum/sum_lt_data[24]$_DFF_P_/D,1.9828,1.4112,-0.5716
slow,max,u_sum/sum_lt_data[28]$_DFF_P_/D,1.9879,1.4001,-0.5878
slow,max,u_pack/pack_data[63]$_DFF_P_/D,1.9893,2.1953,0.2060
slow,max,u_sum/sum_lt_data[27]$_DFF_P_/D,1.9907,1.4251,-0.5656
slow,max,u_trigger/u_queue/read_pointer[2]$_DFFE_PN0P_/D,1.9916,1.9244,-0.0672
slow,max,u_acq/line_address[9]$_DFF_PN0_/D,2.0177,1.9700,-0.0477
slow,max,u_acq/line_address[2]$_DFF_PN0_/D,2.0202,1.9802,-0.0400
slow,max,u_sum/sum_lt_data[26]$_DFF_P_/D,2.0257,1.4219,-0.6038
slow,max,u_acq/line_address[5]$_DFF_PN0_/D,2.0636,2.0580,-0.0056
slow,max,scan_out[7],2.0709,2.2863,0.2154
slow,max,u_band1/scan_in[3],2.0979,1.9527,-0.1452
slow,max,scan_out[13],2.1020,2.1163,0.0143
slow,max,rd_data[11],2.1063,2.2708,0.1645
slow,max,u_acq/line_address[4]$_DFF_PN0_/D,2.1134,2.0833,-0.0301
slow,max,rd_data[9],2.1147,2.2941,0.1794
slow,max,u_acq/line_address[7]$_DFF_PN0_/D,2.1154,2.0845,-0.0309
slow,max,u_acq/line_address[8]$_DFF_PN0_/D,2.1192,2.0875,-0.0317
slow,max,rd_data[0],2.1293,2.4706,0.3413
slow,max,u_acq/u_read/spine_data[28]$_DFF_P_/D,2.1680,2.8043,0.6363
slow,max,u_trigger/u_queue/slot_count[6]$_DFF_PN0_/RESET_B,2.1736,1.9817,-0.1919
slow,max,u_trigger/u_queue/slot_count[5]$_DFF_PN0_/RESET_B,2.1746,1.9845,-0.1901
fast,min,u_acq/u_pair0/line_data[27]$_DFF_P_/D,0.0236,0.2620,0.2384
fast,min,u_acq/u_pair1/line_data[0]$_DFF_P_/D,0.0248,0.1679,0.1431
fast,min,u_acq/u_pair0/line_data[26]$_DFF_P_/D,0.0267,0.1839,0.1572
fast,min,u_acq/u_pair0/line_data[24]$_DFF_P_/D,0.0284,0.1367,0.1083
fast,min,u_acq/u_pair0/line_data[17]$_DFF_P_/D,0.0346,0.1340,0.0994
fast,min,u_acq/u_pair0/line_data[0]$_DFF_P_/D,0.0460,0.0943,0.0483
fast,min,u_acq/u_pair0/line_data[1]$_DFF_P_/D,0.0509,0.1513,0.1004
fast,min,u_acq/u_pair1/line_data[15]$_DFF_P_/SCD,0.0565,0.1995,0.1430
fast,min,u_acq/u_pair0/line_data[4]$_DFF_P_/D,0.0571,0.0984,0.0413
fast,min,u_acq/u_pair0/line_data[25]$_DFF_P_/D,0.0591,0.1516,0.0925
fast,min,u_acq/u_pair1/line_data[44]$_DFF_P_/D,0.0603,0.1893,0.1290
fast,min,u_acq/u_pair1/line_data[23]$_DFF_P_/D,0.0610,0.2022,0.1412
fast,min,u_acq/u_pair1/line_data[16]$_DFF_P_/D,0.0612,0.1966,0.1354
fast,min,u_acq/u_pair0/line_data[35]$_DFF_P_/D,0.0620,0.0921,0.0301
fast,min,u_acq/u_pair1/line_data[33]$_DFF_P_/SCD,0.0634,0.1804,0.1170
fast,min,u_acq/u_pair0/line_data[23]$_DFF_P_/D,0.0646,0.1666,0.1020
fast,min,u_acq/u_pair2/line_data[53]$_DFF_P_/SCD,0.0650,0.1592,0.0942
fast,min,u_acq/u_pair1/line_data[5]$_DFF_P_/SCD,0.0653,0.2021,0.1368
fast,min,u_acq/u_pair0/line_data[29]$_DFF_P_/D,0.0656,0.2143,0.1487
fast,min,u_acq/u_read/gen_entry[3].entry_data[37]$_DFF_P_/D,0.0660,0.0916,0.0256
fast,min,u_acq/u_pair2/line_data[56]$_DFF_P_/D,0.0673,0.1637,0.0964
fast,min,u_acq/u_pair1/line_data[18]$_DFF_P_/D,0.0674,0.1553,0.0879
fast,min,u_acq/u_pair0/line_data[2]$_DFF_P_/D,0.0683,0.1179,0.0496
fast,min,u_acq/u_pair0/line_data[44]$_DFF_P_/D,0.0687,0.2154,0.1467
fast,min,u_acq/u_read/gen_entry[3].entry_data[41]$_DFF_P_/D,0.0691,0.0974,0.0283
fast,min,u_acq/u_pair1/line_data[13]$_DFF_P_/D,0.0696,0.2051,0.1355
fast,min,u_acq/u_pair1/line_data[27]$_DFF_P_/D,0.0709,0.2765,0.2056
fast,min,u_acq/acq_count[3]$_DFF_PN0_/SCD,0.0721,0.1463,0.0742
fast,min,u_acq/u_pair1/line_data[5]$_DFF_P_/D,0.0745,0.2860,0.2115
fast,min,u_acq/u_pair1/line_data[24]$_DFF_P_/D,0.0748,0.2616,0.1868
fast,min,u_acq/u_read/gen_entry[3].entry_data[39]$_DFF_P_/D,0.0758,0.1008,0.0250
fast,min,u_acq/u_pair1/line_data[26]$_DFF_P_/D,0.0769,0.2844,0.2075
fast,min,u_acq/u_pair0/line_data[16]$_DFF_P_/D,0.0787,0.1097,0.0310
fast,min,u_acq/u_pair0/line_data[7]$_DFF_P_/D,0.0789,0.1402,0.0613
fast,min,u_acq/u_read/read_bank[0]$_DFF_PN0_/SCD,0.0810,0.1017,0.0207
fast,min,u_acq/u_pair1/line_data[15]$_DFF_P_/D,0.0810,0.1962,0.1152
fast,min,u_acq/u_pair1/line_data[1]$_DFF_P_/D,0.0812,0.2235,0.1423
fast,min,u_acq/u_pair1/line_data[25]$_DFF_P_/D,0.0823,0.2858,0.2035
fast,min,u_trigger/u_queue/g_entry[6].line[13]$_DFF_P_/SCD,0.0827,0.0979,0.0152
fast,min,u_east/out_data[61]$_DFF_PN0_/SCD,0.0841,0.2416,0.1575
fast,min,u_acq/u_pair1/line_data[29]$_DFF_P_/D,0.0862,0.2755,0.1893
fast,min,u_acq/u_pair0/line_data[12]$_DFF_P_/D,0.0883,0.1268,0.0385
fast,min,u_trigger/u_queue/g_entry[6].sample[1]$_DFF_P_/SCD,0.0896,0.0980,0.0084
fast,min,u_east/cross_data[62]$_DFF_P_/SCD,0.0898,0.2472,0.1574
fast,min,u_acq/u_pair1/line_data[8]$_DFF_P_/SCD,0.0902,0.3065,0.2163
fast,min,u_trigger/u_queue/g_entry[1].line[15]$_DFF_P_/SCD,0.0909,0.1018,0.0109
fast,min,u_trigger/line_count[13]$_DFF_PN0_/SCD,0.0911,0.1015,0.0104
fast,min,u_acq/u_pair0/line_data[13]$_DFF_P_/D,0.0911,0.1325,0.0414
fast,min,u_acq/u_pair0/line_data[10]$_DFF_P_/D,0.0913,0.1985,0.1072
fast,min,u_acq/u_read/gen_entry[3].entry_data[45]$_DFF_P_/SCD,0.0917,0.1271,0.0354
fast,min,u_apb/prdata[7]$_DFF_PN0_/RESET_B,0.0920,0.1055,0.0135
fast,min,u_apb/prdata[5]$_DFF_PN0_/RESET_B,0.0925,0.1043,0.0118
fast,min,u_trigger/u_queue/g_entry[0].line[15]$_DFF_P_/SCD,0.0925,0.1066,0.0141
fast,min,u_apb/prdata[4]$_DFF_PN0_/RESET_B,0.0926,0.1045,0.0119
fast,min,u_trigger/u_queue/g_entry[2].line[12]$_DFF_P_/SCD,0.0926,0.1123,0.0197
fast,min,u_acq/u_read/gen_entry[3].entry_data[40]$_DFF_P_/SCD,0.0930,0.1277,0.0347
fast,min,u_acq/u_read/gen_entry[3].entry_data[44]$_DFF_P_/SCD,0.0932,0.1257,0.0325
fast,min,u_acq/u_pair0/line_data[6]$_DFF_P_/D,0.0934,0.1447,0.0513
fast,min,u_acq/u_read/gen_entry[3].entry_data[62]$_DFF_P_/SCD,0.0934,0.1300,0.0366
fast,min,u_trigger/u_queue/g_entry[2].line[2]$_DFF_P_/SCD,0.0936,0.1168,0.0232
fast,min,u_acq/u_read/gen_entry[2].entry_data[39]$_DFF_P_/D,0.0938,0.0943,0.0005
fast,min,u_acq/u_pair1/read_data[2]$_DFF_P_/SCD,0.0948,0.1105,0.0157
fast,min,u_acq/u_read/gen_entry[3].entry_data[46]$_DFF_P_/SCD,0.0948,0.1936,0.0988
fast,min,u_acq/u_pair1/line_data[10]$_DFF_P_/D,0.0949,0.3084,0.2135
fast,min,u_apb/prdata[10]$_DFF_PN0_/D,0.0951,0.1130,0.0179
fast,min,u_acq/u_read/gen_entry[3].entry_data[17]$_DFF_P_/SCD,0.0953,0.1292,0.0339
fast,min,u_acq/u_read/gen_entry[3].entry_data[59]$_DFF_P_/SCD,0.0954,0.1290,0.0336
fast,min,u_acq/u_read/gen_entry[3].entry_data[16]$_DFF_P_/SCD,0.0955,0.1360,0.0405
fast,min,u_acq/u_read/gen_entry[3].entry_data[18]$_DFF_P_/SCD,0.0959,0.1257,0.0298
fast,min,u_acq/u_read/gen_entry[3].entry_data[56]$_DFF_P_/SCD,0.0962,0.1487,0.0525
fast,min,u_apb/prdata[12]$_DFF_PN0_/D,0.0962,0.1110,0.0148
fast,min,u_acq/u_pair1/line_data[20]$_DFF_P_/D,0.0966,0.2067,0.1101
fast,min,u_acq/u_read/gen_entry[3].entry_data[33]$_DFF_P_/SCD,0.0968,0.1314,0.0346
fast,min,u_trigger/slot_delay[3]$_DFF_PN0_/SCD,0.0969,0.1158,0.0189
fast,min,u_acq/u_pair0/line_data[21]$_DFF_P_/D,0.0969,0.2672,0.1703
fast,min,u_acq/u_read/gen_entry[3].entry_data[20]$_DFF_P_/SCD,0.0969,0.1320,0.0351
fast,min,u_acq/u_read/gen_entry[3].entry_data[61]$_DFF_P_/SCD,0.0971,0.1391,0.0420
fast,min,u_acq/u_read/gen_entry[3].entry_data[22]$_DFF_P_/SCD,0.0974,0.1384,0.0410
fast,min,u_acq/u_read/gen_entry[3].entry_data[3]$_DFF_P_/SCD,0.0977,0.1351,0.0374
fast,min,u_apb/prdata[2]$_DFF_PN0_/D,0.0977,0.1144,0.0167
fast,min,u_acq/u_pair1/line_data[2]$_DFF_P_/D,0.0978,0.2570,0.1592
fast,min,u_apb/prdata[0]$_DFF_PN0_/D,0.0984,0.1225,0.0241
fast,min,u_apb/prdata[6]$_DFF_PN0_/D,0.0989,0.1145,0.0156
fast,min,u_acq/u_read/gen_entry[3].entry_data[49]$_DFF_P_/SCD,0.0991,0.1331,0.0340
fast,min,u_apb/prdata[11]$_DFF_PN0_/D,0.0995,0.1191,0.0196
fast,min,u_acq/u_read/gen_entry[3].entry_data[60]$_DFF_P_/SCD,0.0996,0.1321,0.0325
fast,min,u_trigger/u_queue/g_entry[1].line[0]$_DFF_P_/SCD,0.0998,0.1230,0.0232
fast,min,u_acq/u_read/gen_entry[3].entry_data[41]$_DFF_P_/SCD,0.0998,0.1448,0.0450
fast,min,u_apb/prdata[7]$_DFF_PN0_/D,0.1001,0.1203,0.0203
fast,min,u_acq/u_pair0/line_data[18]$_DFF_P_/D,0.1005,0.0880,-0.0125
fast,min,u_trigger/u_queue/slot_count[12]$_DFF_PN0_/SCD,0.1005,0.1336,0.0331
fast,min,u_acq/u_read/gen_entry[3].entry_data[25]$_DFF_P_/SCD,0.1006,0.1353,0.0347
fast,min,u_acq/u_read/gen_entry[3].entry_data[53]$_DFF_P_/SCD,0.1008,0.1910,0.0902
fast,min,u_sum/fp_capture_valid[2]$_DFF_PN0_/SCD,0.1009,0.1245,0.0236
fast,min,u_acq/u_read/gen_entry[3].entry_data[52]$_DFF_P_/SCD,0.1012,0.1311,0.0299
fast,min,u_acq/u_read/gen_entry[3].entry_data[37]$_DFF_P_/SCD,0.1012,0.1327,0.0315
fast,min,u_acq/u_read/gen_entry[3].entry_data[4]$_DFF_P_/SCD,0.1013,0.1359,0.0346
fast,min,u_acq/u_read/gen_entry[3].entry_data[58]$_DFF_P_/SCD,0.1019,0.1340,0.0321
fast,min,u_acq/u_read/gen_entry[3].entry_data[9]$_DFF_P_/SCD,0.1020,0.1299,0.0279
fast,min,u_acq/u_read/gen_entry[3].entry_data[48]$_DFF_P_/SCD,0.1022,0.1949,0.0927
