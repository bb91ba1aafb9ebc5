corner,port,lane,flop,delay_ps,insertion_ps,band_ps,spread_ps,limit_ps
SS,0,rx0_data[0],antenna[0].capture/capture_data[0]$_DFF_P_,30.47,74.48,-44.01,0.24,50.0
SS,0,rx0_data[1],antenna[0].capture/capture_data[1]$_DFF_P_,30.47,74.47,-44.01,0.24,50.0
SS,0,rx0_data[2],antenna[0].capture/capture_data[2]$_DFF_P_,30.58,74.46,-43.88,0.24,50.0
SS,0,rx0_data[3],antenna[0].capture/capture_data[3]$_DFF_P_,30.53,74.44,-43.91,0.24,50.0
SS,0,rx0_data[4],antenna[0].capture/capture_data[4]$_DFF_P_,30.55,74.41,-43.86,0.24,50.0
SS,0,rx0_data[5],antenna[0].capture/capture_data[5]$_DFF_P_,30.61,74.39,-43.77,0.24,50.0
SS,0,rx0_data[6],antenna[0].capture/capture_data[6]$_DFF_P_,30.58,74.34,-43.77,0.24,50.0
SS,0,rx0_data[7],antenna[0].capture/capture_data[7]$_DFF_P_,30.59,74.38,-43.79,0.24,50.0
SS,0,rx0_data[8],antenna[0].capture/capture_data[8]$_DFF_P_,30.62,74.41,-43.79,0.24,50.0
SS,0,rx0_data[9],antenna[0].capture/capture_data[9]$_DFF_P_,30.55,74.42,-43.87,0.24,50.0
SS,0,rx0_data[10],antenna[0].capture/capture_data[10]$_DFF_P_,30.49,74.45,-43.96,0.24,50.0
SS,0,rx0_data[11],antenna[0].capture/capture_data[11]$_DFF_P_,30.48,74.45,-43.97,0.24,50.0
SS,0,rx0_frame,antenna[0].capture/capture_frame$_DFF_P_,30.49,74.33,-43.84,0.24,50.0
SS,1,rx1_data[0],antenna[1].capture/capture_data[0]$_DFF_P_,30.47,70.11,-39.63,0.27,50.0
SS,1,rx1_data[1],antenna[1].capture/capture_data[1]$_DFF_P_,30.50,70.10,-39.60,0.27,50.0
SS,1,rx1_data[2],antenna[1].capture/capture_data[2]$_DFF_P_,30.50,70.08,-39.58,0.27,50.0
SS,1,rx1_data[3],antenna[1].capture/capture_data[3]$_DFF_P_,30.56,70.06,-39.51,0.27,50.0
SS,1,rx1_data[4],antenna[1].capture/capture_data[4]$_DFF_P_,30.57,70.03,-39.47,0.27,50.0
SS,1,rx1_data[5],antenna[1].capture/capture_data[5]$_DFF_P_,30.57,70.00,-39.43,0.27,50.0
SS,1,rx1_data[6],antenna[1].capture/capture_data[6]$_DFF_P_,30.53,69.99,-39.46,0.27,50.0
SS,1,rx1_data[7],antenna[1].capture/capture_data[7]$_DFF_P_,30.49,70.06,-39.57,0.27,50.0
SS,1,rx1_data[8],antenna[1].capture/capture_data[8]$_DFF_P_,30.61,70.08,-39.47,0.27,50.0
SS,1,rx1_data[9],antenna[1].capture/capture_data[9]$_DFF_P_,30.62,70.10,-39.48,0.27,50.0
SS,1,rx1_data[10],antenna[1].capture/capture_data[10]$_DFF_P_,30.60,70.12,-39.52,0.27,50.0
SS,1,rx1_data[11],antenna[1].capture/capture_data[11]$_DFF_P_,30.47,70.12,-39.65,0.27,50.0
SS,1,rx1_frame,antenna[1].capture/capture_frame$_DFF_P_,30.59,69.96,-39.37,0.27,50.0
SS,2,rx2_data[0],antenna[2].capture/capture_data[0]$_DFF_P_,30.56,66.96,-36.40,0.27,50.0
SS,2,rx2_data[1],antenna[2].capture/capture_data[1]$_DFF_P_,30.50,66.95,-36.45,0.27,50.0
SS,2,rx2_data[2],antenna[2].capture/capture_data[2]$_DFF_P_,30.46,66.93,-36.47,0.27,50.0
SS,2,rx2_data[3],antenna[2].capture/capture_data[3]$_DFF_P_,30.49,66.92,-36.43,0.27,50.0
SS,2,rx2_data[4],antenna[2].capture/capture_data[4]$_DFF_P_,30.52,66.89,-36.37,0.27,50.0
SS,2,rx2_data[5],antenna[2].capture/capture_data[5]$_DFF_P_,30.46,66.83,-36.37,0.27,50.0
SS,2,rx2_data[6],antenna[2].capture/capture_data[6]$_DFF_P_,30.62,66.82,-36.20,0.27,50.0
SS,2,rx2_data[7],antenna[2].capture/capture_data[7]$_DFF_P_,30.50,66.88,-36.38,0.27,50.0
SS,2,rx2_data[8],antenna[2].capture/capture_data[8]$_DFF_P_,30.53,66.90,-36.37,0.27,50.0
SS,2,rx2_data[9],antenna[2].capture/capture_data[9]$_DFF_P_,30.49,66.92,-36.43,0.27,50.0
SS,2,rx2_data[10],antenna[2].capture/capture_data[10]$_DFF_P_,30.47,66.93,-36.47,0.27,50.0
SS,2,rx2_data[11],antenna[2].capture/capture_data[11]$_DFF_P_,30.51,66.94,-36.43,0.27,50.0
SS,2,rx2_frame,antenna[2].capture/capture_frame$_DFF_P_,30.47,66.79,-36.32,0.27,50.0
SS,3,rx3_data[0],antenna[3].capture/capture_data[0]$_DFF_P_,30.63,75.48,-44.85,0.27,50.0
SS,3,rx3_data[1],antenna[3].capture/capture_data[1]$_DFF_P_,30.66,75.47,-44.81,0.27,50.0
SS,3,rx3_data[2],antenna[3].capture/capture_data[2]$_DFF_P_,30.48,75.45,-44.97,0.27,50.0
SS,3,rx3_data[3],antenna[3].capture/capture_data[3]$_DFF_P_,30.49,75.43,-44.94,0.27,50.0
SS,3,rx3_data[4],antenna[3].capture/capture_data[4]$_DFF_P_,30.49,75.40,-44.91,0.27,50.0
SS,3,rx3_data[5],antenna[3].capture/capture_data[5]$_DFF_P_,30.51,75.36,-44.86,0.27,50.0
SS,3,rx3_data[6],antenna[3].capture/capture_data[6]$_DFF_P_,30.50,75.39,-44.89,0.27,50.0
SS,3,rx3_data[7],antenna[3].capture/capture_data[7]$_DFF_P_,30.49,75.43,-44.93,0.27,50.0
SS,3,rx3_data[8],antenna[3].capture/capture_data[8]$_DFF_P_,30.51,75.45,-44.95,0.27,50.0
SS,3,rx3_data[9],antenna[3].capture/capture_data[9]$_DFF_P_,30.49,75.47,-44.98,0.27,50.0
SS,3,rx3_data[10],antenna[3].capture/capture_data[10]$_DFF_P_,30.49,75.49,-44.99,0.27,50.0
SS,3,rx3_data[11],antenna[3].capture/capture_data[11]$_DFF_P_,30.49,75.49,-45.00,0.27,50.0
SS,3,rx3_frame,antenna[3].capture/capture_frame$_DFF_P_,30.61,75.33,-44.73,0.27,50.0
