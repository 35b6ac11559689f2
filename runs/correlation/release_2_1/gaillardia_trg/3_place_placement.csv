corner,delay,endpoint,signoff_slack,stage_slack,difference
slow,max,u_pack/pack_data[60]$_SDFF_PN0_/D,0.7107,1.8187,1.1080
slow,max,u_acq/u_read/gen_entry[2].u_entry_gate/u_cell/GATE,0.7659,2.1176,1.3517
slow,max,u_pack/pack_data[61]$_SDFF_PN0_/D,0.8111,1.8136,1.0025
slow,max,u_trigger/u_queue/g_entry[7].u_entry_gate/u_cell/GATE,0.8166,1.9859,1.1693
slow,max,u_acq/u_read/gen_entry[5].u_entry_gate/u_cell/GATE,0.8438,2.1933,1.3495
slow,max,u_pack/pack_data[62]$_DFF_P_/D,0.8621,1.3181,0.4560
slow,max,u_acq/u_read/gen_entry[4].u_entry_gate/u_cell/GATE,0.8737,2.2062,1.3325
slow,max,u_acq/acq_state[0]$_DFFE_PN0P_/D,0.9184,1.0906,0.1722
slow,max,u_acq/acq_state[1]$_DFFE_PN0P_/D,0.9225,1.0974,0.1749
slow,max,u_trigger/u_queue/g_entry[5].u_entry_gate/u_cell/GATE,0.9488,1.9898,1.0410
slow,max,u_acq/u_read/gen_entry[0].u_entry_gate/u_cell/GATE,0.9914,2.1984,1.2070
slow,max,u_acq/u_read/gen_entry[3].u_entry_gate/u_cell/GATE,1.0238,2.2181,1.1943
slow,max,u_trigger/u_queue/g_entry[2].u_entry_gate/u_cell/GATE,1.0253,1.9756,0.9503
slow,max,u_acq/u_read/outstanding[2]$_DFF_PN0_/D,1.0443,1.3865,0.3422
slow,max,u_trigger/u_queue/g_entry[4].u_entry_gate/u_cell/GATE,1.0491,1.9836,0.9345
slow,max,u_trigger/u_queue/g_entry[6].u_entry_gate/u_cell/GATE,1.0540,1.9890,0.9350
slow,max,u_acq/u_read/gen_entry[1].u_entry_gate/u_cell/GATE,1.0548,2.1579,1.1031
slow,max,u_acq/u_read/lines_to_request[7]$_DFF_PN0_/D,1.0716,1.6022,0.5306
slow,max,u_acq/u_read/u_port_gate/u_cell/GATE,1.0874,2.7226,1.6352
slow,max,u_acq/u_read/lines_to_request[11]$_DFF_PN0_/D,1.0922,1.6120,0.5198
slow,max,u_acq/u_read/lines_to_request[4]$_DFF_PN0_/D,1.1001,1.6204,0.5203
slow,max,u_acq/u_read/lines_to_request[8]$_DFF_PN0_/D,1.1065,1.6328,0.5263
slow,max,u_acq/u_read/lines_to_request[3]$_DFF_PN0_/D,1.1121,1.6336,0.5215
slow,max,u_trigger/u_queue/g_entry[3].u_entry_gate/u_cell/GATE,1.1125,2.1439,1.0314
slow,max,u_acq/u_read/lines_to_request[6]$_DFF_PN0_/D,1.1141,1.6281,0.5140
slow,max,u_acq/u_read/lines_to_request[10]$_DFF_PN0_/D,1.1156,1.6204,0.5048
slow,max,u_trigger/u_queue/g_entry[1].u_entry_gate/u_cell/GATE,1.1176,1.9876,0.8700
slow,max,u_trigger/u_queue/g_entry[0].u_entry_gate/u_cell/GATE,1.1243,1.9900,0.8657
slow,max,u_acq/u_read/queue_count[2]$_DFF_PN0_/D,1.1560,1.4135,0.2575
slow,max,u_acq/u_read/u_count_gate/u_cell/GATE,1.2531,2.4071,1.1540
slow,max,u_acq/u_read/outstanding[1]$_DFF_PN0_/D,1.2922,1.5348,0.2426
slow,max,u_acq/u_read/lines_to_request[0]$_DFF_PN0_/D,1.4022,1.8921,0.4899
slow,max,u_acq/u_read/queue_count[1]$_DFF_PN0_/D,1.4236,1.6349,0.2113
slow,max,u_band3/scan_in[0],1.4253,3.5669,2.1416
slow,max,u_acq/u_read/lines_to_request[9]$_DFF_PN0_/D,1.4445,1.9346,0.4901
slow,max,u_acq/u_read/lines_to_request[12]$_DFF_PN0_/D,1.4521,1.9465,0.4944
slow,max,u_band3/scan_in[3],1.4688,3.4955,2.0267
slow,max,u_acq/u_read/lines_to_request[2]$_DFF_PN0_/D,1.4773,1.9651,0.4878
slow,max,u_band3/scan_in[1],1.4776,3.5229,2.0453
slow,max,u_acq/u_read/lines_to_request[5]$_DFF_PN0_/D,1.4808,1.9680,0.4872
slow,max,u_acq/u_read/queue_count[0]$_DFF_PN0_/D,1.5719,1.7917,0.2198
slow,max,u_band3/scan_in[2],1.6488,3.6125,1.9637
slow,max,u_sum/g_band[0].fp_word[63]$_DFF_P_/SCD,1.6615,3.3339,1.6724
slow,max,u_acq/u_read/queue_head[2]$_DFFE_PN0P_/D,1.6649,1.8379,0.1730
slow,max,u_band2/scan_in[0],1.6809,3.8302,2.1493
slow,max,u_acq/u_read/queue_head[1]$_DFFE_PN0P_/D,1.6922,1.9161,0.2239
slow,max,u_trigger/u_queue/overflow_event$_DFF_PN0_/D,1.6950,1.9255,0.2305
slow,max,u_acq/u_read/queue_tail[2]$_DFFE_PN0P_/D,1.6998,1.7628,0.0630
slow,max,u_acq/u_read/queue_tail[1]$_DFFE_PN0P_/D,1.7104,1.7940,0.0836
slow,max,u_acq/u_read/queue_tail[0]$_DFFE_PN0P_/D,1.7146,1.8102,0.0956
slow,max,u_band2/scan_in[1],1.7262,3.7867,2.0605
slow,max,u_band1/scan_in[1],1.7670,3.8646,2.0976
slow,max,u_band2/scan_in[2],1.7704,3.9327,2.1623
slow,max,u_sum/sum_lt_data[32]$_DFF_P_/D,1.7719,2.5560,0.7841
slow,max,u_band1/scan_in[0],1.7733,3.8802,2.1069
slow,max,u_acq/line_address[0]$_DFF_PN0_/D,1.7760,2.3470,0.5710
slow,max,u_trigger/u_queue/write_pointer[2]$_DFFE_PN0P_/D,1.7791,1.8744,0.0953
slow,max,u_acq/u_read/lines_to_request[1]$_DFF_PN0_/D,1.7931,2.2725,0.4794
slow,max,u_trigger/u_queue/write_pointer[3]$_DFFE_PN0P_/D,1.8057,1.7275,-0.0782
slow,max,u_acq/u_read/queue_head[0]$_DFFE_PN0P_/D,1.8150,2.0322,0.2172
slow,max,u_acq/u_read/outstanding[0]$_DFF_PN0_/D,1.8197,1.9928,0.1731
slow,max,u_band1/scan_in[2],1.8255,3.9225,2.0970
slow,max,u_band2/scan_in[3],1.8388,3.8945,2.0557
slow,max,u_acq/line_address[11]$_DFF_PN0_/D,1.8517,2.4534,0.6017
slow,max,u_sum/sum_lt_data[25]$_DFF_P_/D,1.8580,2.6543,0.7963
slow,max,rd_data[37],1.8837,2.3694,0.4857
slow,max,rd_data[2],1.8915,2.5102,0.6187
slow,max,u_sum/sum_lt_data[30]$_DFF_P_/D,1.9181,2.6673,0.7492
slow,max,rd_data[39],1.9211,2.4112,0.4901
slow,max,u_trigger/u_queue/write_pointer[0]$_DFFE_PN0P_/D,1.9241,1.8496,-0.0745
slow,max,u_trigger/u_queue/read_pointer[3]$_DFFE_PN0P_/D,1.9377,2.6282,0.6905
slow,max,u_trigger/u_queue/write_pointer[1]$_DFFE_PN0P_/D,1.9425,1.8658,-0.0767
slow,max,u_sum/sum_lt_data[31]$_DFF_P_/D,1.9426,2.6731,0.7305
slow,max,u_sum/sum_lt_data[29]$_DFF_P_/D,1.9473,2.7271,0.7798
slow,max,u_acq/line_address[1]$_DFF_PN0_/D,1.9493,2.4789,0.5296
slow,max,u_acq/line_address[10]$_DFF_PN0_/D,1.9603,2.4805,0.5202
slow,max,scan_out[14],1.9678,2.3136,0.3458
slow,max,u_acq/line_address[6]$_DFF_PN0_/D,1.9803,2.5012,0.5209
slow,max,u_acq/line_address[3]$_DFF_PN0_/D,1.9807,2.5081,0.5274
slow,max,u_sum/sum_lt_data[24]$_DFF_P_/D,1.9828,2.7252,0.7424
slow,max,u_sum/sum_lt_data[28]$_DFF_P_/D,1.9879,2.7253,0.7374
slow,max,u_pack/pack_data[63]$_DFF_P_/D,1.9893,3.0981,1.1088
slow,max,u_sum/sum_lt_data[27]$_DFF_P_/D,1.9907,2.7311,0.7404
slow,max,u_trigger/u_queue/read_pointer[2]$_DFFE_PN0P_/D,1.9916,2.6885,0.6969
slow,max,u_acq/line_address[9]$_DFF_PN0_/D,2.0177,2.5249,0.5072
slow,max,u_acq/line_address[2]$_DFF_PN0_/D,2.0202,2.5101,0.4899
slow,max,u_sum/sum_lt_data[26]$_DFF_P_/D,2.0257,2.7453,0.7196
slow,max,u_acq/line_address[5]$_DFF_PN0_/D,2.0636,2.5760,0.5124
slow,max,scan_out[7],2.0709,2.6233,0.5524
slow,max,u_band1/scan_in[3],2.0979,4.1430,2.0451
slow,max,scan_out[13],2.1020,2.4821,0.3801
slow,max,rd_data[11],2.1063,2.4384,0.3321
slow,max,u_acq/line_address[4]$_DFF_PN0_/D,2.1134,2.5953,0.4819
slow,max,rd_data[9],2.1147,2.5158,0.4011
slow,max,u_acq/line_address[7]$_DFF_PN0_/D,2.1154,2.6152,0.4998
slow,max,u_acq/line_address[8]$_DFF_PN0_/D,2.1192,2.5957,0.4765
slow,max,rd_data[0],2.1293,2.4889,0.3596
slow,max,u_acq/u_read/spine_data[28]$_DFF_P_/D,2.1680,3.7387,1.5707
slow,max,u_trigger/u_queue/slot_count[6]$_DFF_PN0_/RESET_B,2.1736,3.2675,1.0939
slow,max,u_trigger/u_queue/slot_count[5]$_DFF_PN0_/RESET_B,2.1746,3.2676,1.0930
fast,min,u_acq/u_pair0/line_data[27]$_DFF_P_/D,0.0236,0.4403,0.4167
fast,min,u_acq/u_pair1/line_data[0]$_DFF_P_/D,0.0248,0.2721,0.2473
fast,min,u_acq/u_pair0/line_data[26]$_DFF_P_/D,0.0267,0.4465,0.4198
fast,min,u_acq/u_pair0/line_data[24]$_DFF_P_/D,0.0284,0.4441,0.4157
fast,min,u_acq/u_pair0/line_data[17]$_DFF_P_/D,0.0346,0.3969,0.3623
fast,min,u_acq/u_pair0/line_data[0]$_DFF_P_/D,0.0460,0.3933,0.3473
fast,min,u_acq/u_pair0/line_data[1]$_DFF_P_/D,0.0509,0.3827,0.3318
fast,min,u_acq/u_pair1/line_data[15]$_DFF_P_/SCD,0.0565,0.2856,0.2291
fast,min,u_acq/u_pair0/line_data[4]$_DFF_P_/D,0.0571,0.3866,0.3295
fast,min,u_acq/u_pair0/line_data[25]$_DFF_P_/D,0.0591,0.4584,0.3993
fast,min,u_acq/u_pair1/line_data[44]$_DFF_P_/D,0.0603,0.3210,0.2607
fast,min,u_acq/u_pair1/line_data[23]$_DFF_P_/D,0.0610,0.2921,0.2311
fast,min,u_acq/u_pair1/line_data[16]$_DFF_P_/D,0.0612,0.3164,0.2552
fast,min,u_acq/u_pair0/line_data[35]$_DFF_P_/D,0.0620,0.6328,0.5708
fast,min,u_acq/u_pair1/line_data[33]$_DFF_P_/SCD,0.0634,0.6150,0.5516
fast,min,u_acq/u_pair0/line_data[23]$_DFF_P_/D,0.0646,0.3913,0.3267
fast,min,u_acq/u_pair2/line_data[53]$_DFF_P_/SCD,0.0650,0.3026,0.2376
fast,min,u_acq/u_pair1/line_data[5]$_DFF_P_/SCD,0.0653,0.2973,0.2320
fast,min,u_acq/u_pair0/line_data[29]$_DFF_P_/D,0.0656,0.4454,0.3798
fast,min,u_acq/u_read/gen_entry[3].entry_data[37]$_DFF_P_/D,0.0660,0.2891,0.2231
fast,min,u_acq/u_pair2/line_data[56]$_DFF_P_/D,0.0673,0.3041,0.2368
fast,min,u_acq/u_pair1/line_data[18]$_DFF_P_/D,0.0674,0.3037,0.2363
fast,min,u_acq/u_pair0/line_data[2]$_DFF_P_/D,0.0683,0.3769,0.3086
fast,min,u_acq/u_pair0/line_data[44]$_DFF_P_/D,0.0687,0.4311,0.3624
fast,min,u_acq/u_read/gen_entry[3].entry_data[41]$_DFF_P_/D,0.0691,0.2826,0.2135
fast,min,u_acq/u_pair1/line_data[13]$_DFF_P_/D,0.0696,0.3036,0.2340
fast,min,u_acq/u_pair1/line_data[27]$_DFF_P_/D,0.0709,0.4021,0.3312
fast,min,u_acq/acq_count[3]$_DFF_PN0_/SCD,0.0721,0.3104,0.2383
fast,min,u_acq/u_pair1/line_data[5]$_DFF_P_/D,0.0745,0.2784,0.2039
fast,min,u_acq/u_pair1/line_data[24]$_DFF_P_/D,0.0748,0.4046,0.3298
fast,min,u_acq/u_read/gen_entry[3].entry_data[39]$_DFF_P_/D,0.0758,0.2853,0.2095
fast,min,u_acq/u_pair1/line_data[26]$_DFF_P_/D,0.0769,0.4071,0.3302
fast,min,u_acq/u_pair0/line_data[16]$_DFF_P_/D,0.0787,0.4246,0.3459
fast,min,u_acq/u_pair0/line_data[7]$_DFF_P_/D,0.0789,0.3840,0.3051
fast,min,u_acq/u_read/read_bank[0]$_DFF_PN0_/SCD,0.0810,0.2327,0.1517
fast,min,u_acq/u_pair1/line_data[15]$_DFF_P_/D,0.0810,0.3140,0.2330
fast,min,u_acq/u_pair1/line_data[1]$_DFF_P_/D,0.0812,0.3435,0.2623
fast,min,u_acq/u_pair1/line_data[25]$_DFF_P_/D,0.0823,0.4170,0.3347
fast,min,u_trigger/u_queue/g_entry[6].line[13]$_DFF_P_/SCD,0.0827,0.1743,0.0916
fast,min,u_east/out_data[61]$_DFF_PN0_/SCD,0.0841,0.1915,0.1074
fast,min,u_acq/u_pair1/line_data[29]$_DFF_P_/D,0.0862,0.4089,0.3227
fast,min,u_acq/u_pair0/line_data[12]$_DFF_P_/D,0.0883,0.4085,0.3202
fast,min,u_trigger/u_queue/g_entry[6].sample[1]$_DFF_P_/SCD,0.0896,0.1786,0.0890
fast,min,u_east/cross_data[62]$_DFF_P_/SCD,0.0898,0.2134,0.1236
fast,min,u_acq/u_pair1/line_data[8]$_DFF_P_/SCD,0.0902,0.3458,0.2556
fast,min,u_trigger/u_queue/g_entry[1].line[15]$_DFF_P_/SCD,0.0909,0.1777,0.0868
fast,min,u_trigger/line_count[13]$_DFF_PN0_/SCD,0.0911,0.1721,0.0810
fast,min,u_acq/u_pair0/line_data[13]$_DFF_P_/D,0.0911,0.4140,0.3229
fast,min,u_acq/u_pair0/line_data[10]$_DFF_P_/D,0.0913,0.3924,0.3011
fast,min,u_acq/u_read/gen_entry[3].entry_data[45]$_DFF_P_/SCD,0.0917,0.1736,0.0819
fast,min,u_apb/prdata[7]$_DFF_PN0_/RESET_B,0.0920,0.3337,0.2417
fast,min,u_apb/prdata[5]$_DFF_PN0_/RESET_B,0.0925,0.3338,0.2413
fast,min,u_trigger/u_queue/g_entry[0].line[15]$_DFF_P_/SCD,0.0925,0.1710,0.0785
fast,min,u_apb/prdata[4]$_DFF_PN0_/RESET_B,0.0926,0.3340,0.2414
fast,min,u_trigger/u_queue/g_entry[2].line[12]$_DFF_P_/SCD,0.0926,0.1770,0.0844
fast,min,u_acq/u_read/gen_entry[3].entry_data[40]$_DFF_P_/SCD,0.0930,0.1748,0.0818
fast,min,u_acq/u_read/gen_entry[3].entry_data[44]$_DFF_P_/SCD,0.0932,0.1735,0.0803
fast,min,u_acq/u_pair0/line_data[6]$_DFF_P_/D,0.0934,0.3885,0.2951
fast,min,u_acq/u_read/gen_entry[3].entry_data[62]$_DFF_P_/SCD,0.0934,0.1730,0.0796
fast,min,u_trigger/u_queue/g_entry[2].line[2]$_DFF_P_/SCD,0.0936,0.1866,0.0930
fast,min,u_acq/u_read/gen_entry[2].entry_data[39]$_DFF_P_/D,0.0938,0.2854,0.1916
fast,min,u_acq/u_pair1/read_data[2]$_DFF_P_/SCD,0.0948,0.3264,0.2316
fast,min,u_acq/u_read/gen_entry[3].entry_data[46]$_DFF_P_/SCD,0.0948,0.1702,0.0754
fast,min,u_acq/u_pair1/line_data[10]$_DFF_P_/D,0.0949,0.3533,0.2584
fast,min,u_apb/prdata[10]$_DFF_PN0_/D,0.0951,0.3529,0.2578
fast,min,u_acq/u_read/gen_entry[3].entry_data[17]$_DFF_P_/SCD,0.0953,0.1727,0.0774
fast,min,u_acq/u_read/gen_entry[3].entry_data[59]$_DFF_P_/SCD,0.0954,0.1730,0.0776
fast,min,u_acq/u_read/gen_entry[3].entry_data[16]$_DFF_P_/SCD,0.0955,0.1766,0.0811
fast,min,u_acq/u_read/gen_entry[3].entry_data[18]$_DFF_P_/SCD,0.0959,0.1740,0.0781
fast,min,u_acq/u_read/gen_entry[3].entry_data[56]$_DFF_P_/SCD,0.0962,0.1747,0.0785
fast,min,u_apb/prdata[12]$_DFF_PN0_/D,0.0962,0.3551,0.2589
fast,min,u_acq/u_pair1/line_data[20]$_DFF_P_/D,0.0966,0.3202,0.2236
fast,min,u_acq/u_read/gen_entry[3].entry_data[33]$_DFF_P_/SCD,0.0968,0.1739,0.0771
fast,min,u_trigger/slot_delay[3]$_DFF_PN0_/SCD,0.0969,0.1934,0.0965
fast,min,u_acq/u_pair0/line_data[21]$_DFF_P_/D,0.0969,0.4241,0.3272
fast,min,u_acq/u_read/gen_entry[3].entry_data[20]$_DFF_P_/SCD,0.0969,0.1748,0.0779
fast,min,u_acq/u_read/gen_entry[3].entry_data[61]$_DFF_P_/SCD,0.0971,0.1771,0.0800
fast,min,u_acq/u_read/gen_entry[3].entry_data[22]$_DFF_P_/SCD,0.0974,0.1760,0.0786
fast,min,u_acq/u_read/gen_entry[3].entry_data[3]$_DFF_P_/SCD,0.0977,0.1722,0.0745
fast,min,u_apb/prdata[2]$_DFF_PN0_/D,0.0977,0.3535,0.2558
fast,min,u_acq/u_pair1/line_data[2]$_DFF_P_/D,0.0978,0.3400,0.2422
fast,min,u_apb/prdata[0]$_DFF_PN0_/D,0.0984,0.3541,0.2557
fast,min,u_apb/prdata[6]$_DFF_PN0_/D,0.0989,0.3566,0.2577
fast,min,u_acq/u_read/gen_entry[3].entry_data[49]$_DFF_P_/SCD,0.0991,0.1737,0.0746
fast,min,u_apb/prdata[11]$_DFF_PN0_/D,0.0995,0.3560,0.2565
fast,min,u_acq/u_read/gen_entry[3].entry_data[60]$_DFF_P_/SCD,0.0996,0.1730,0.0734
fast,min,u_trigger/u_queue/g_entry[1].line[0]$_DFF_P_/SCD,0.0998,0.1895,0.0897
fast,min,u_acq/u_read/gen_entry[3].entry_data[41]$_DFF_P_/SCD,0.0998,0.1786,0.0788
fast,min,u_apb/prdata[7]$_DFF_PN0_/D,0.1001,0.3587,0.2586
fast,min,u_acq/u_pair0/line_data[18]$_DFF_P_/D,0.1005,0.4378,0.3373
fast,min,u_trigger/u_queue/slot_count[12]$_DFF_PN0_/SCD,0.1005,0.1700,0.0695
fast,min,u_acq/u_read/gen_entry[3].entry_data[25]$_DFF_P_/SCD,0.1006,0.1764,0.0758
fast,min,u_acq/u_read/gen_entry[3].entry_data[53]$_DFF_P_/SCD,0.1008,0.1723,0.0715
fast,min,u_sum/fp_capture_valid[2]$_DFF_PN0_/SCD,0.1009,0.2657,0.1648
fast,min,u_acq/u_read/gen_entry[3].entry_data[52]$_DFF_P_/SCD,0.1012,0.1778,0.0766
fast,min,u_acq/u_read/gen_entry[3].entry_data[37]$_DFF_P_/SCD,0.1012,0.1721,0.0709
fast,min,u_acq/u_read/gen_entry[3].entry_data[4]$_DFF_P_/SCD,0.1013,0.1763,0.0750
fast,min,u_acq/u_read/gen_entry[3].entry_data[58]$_DFF_P_/SCD,0.1019,0.1734,0.0715
fast,min,u_acq/u_read/gen_entry[3].entry_data[9]$_DFF_P_/SCD,0.1020,0.1725,0.0705
fast,min,u_acq/u_read/gen_entry[3].entry_data[48]$_DFF_P_/SCD,0.1022,0.1755,0.0733
