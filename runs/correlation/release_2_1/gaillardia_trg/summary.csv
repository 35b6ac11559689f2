stage,corner,endpoints,least,median,90th percentile,largest,largest at
placement,slow,100,-0.078,+0.541,+2.045,+2.162,u_band2/scan_in[2]
placement,fast,100,+0.070,+0.233,+0.347,+0.571,u_acq/u_pair0/line_data[35]$_DFF_P_/D
after the tree,slow,100,-0.377,+0.160,+0.363,+0.655,u_acq/u_read/spine_data[28]$_DFF_P_/D
after the tree,fast,100,+0.001,+0.052,+0.213,+0.414,u_acq/u_pair1/line_data[33]$_DFF_P_/SCD
global routing,slow,100,-0.604,-0.047,+0.206,+0.636,u_acq/u_read/spine_data[28]$_DFF_P_/D
global routing,fast,100,-0.013,+0.041,+0.170,+0.238,u_acq/u_pair0/line_data[27]$_DFF_P_/D

margin,figure,derived
placement,+0.541,0.55
after the tree,+0.655,0.70
global routing,+0.636,0.65
hold,+0.170,0.18
