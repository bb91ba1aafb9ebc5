corner,port,lane,flop,delay_ps,insertion_ps,band_ps,spread_ps,limit_ps
SS,0,rx0_data[0],antenna[0].capture/capture_data[0]$_DFF_P_,30.47,74.45,-43.98,0.24,50.0
SS,0,rx0_data[1],antenna[0].capture/capture_data[1]$_DFF_P_,30.47,74.44,-43.98,0.24,50.0
SS,0,rx0_data[2],antenna[0].capture/capture_data[2]$_DFF_P_,30.58,74.43,-43.85,0.24,50.0
SS,0,rx0_data[3],antenna[0].capture/capture_data[3]$_DFF_P_,30.53,74.41,-43.88,0.24,50.0
SS,0,rx0_data[4],antenna[0].capture/capture_data[4]$_DFF_P_,30.55,74.38,-43.83,0.24,50.0
SS,0,rx0_data[5],antenna[0].capture/capture_data[5]$_DFF_P_,30.61,74.35,-43.74,0.24,50.0
SS,0,rx0_data[6],antenna[0].capture/capture_data[6]$_DFF_P_,30.58,74.31,-43.74,0.24,50.0
SS,0,rx0_data[7],antenna[0].capture/capture_data[7]$_DFF_P_,30.59,74.35,-43.76,0.24,50.0
SS,0,rx0_data[8],antenna[0].capture/capture_data[8]$_DFF_P_,30.62,74.37,-43.75,0.24,50.0
SS,0,rx0_data[9],antenna[0].capture/capture_data[9]$_DFF_P_,30.55,74.39,-43.84,0.24,50.0
SS,0,rx0_data[10],antenna[0].capture/capture_data[10]$_DFF_P_,30.49,74.42,-43.93,0.24,50.0
SS,0,rx0_data[11],antenna[0].capture/capture_data[11]$_DFF_P_,30.48,74.42,-43.94,0.24,50.0
SS,0,rx0_frame,antenna[0].capture/capture_frame$_DFF_P_,30.49,74.30,-43.81,0.24,50.0
SS,1,rx1_data[0],antenna[1].capture/capture_data[0]$_DFF_P_,30.47,70.06,-39.59,0.27,50.0
SS,1,rx1_data[1],antenna[1].capture/capture_data[1]$_DFF_P_,30.50,70.06,-39.55,0.27,50.0
SS,1,rx1_data[2],antenna[1].capture/capture_data[2]$_DFF_P_,30.50,70.04,-39.54,0.27,50.0
SS,1,rx1_data[3],antenna[1].capture/capture_data[3]$_DFF_P_,30.56,70.02,-39.46,0.27,50.0
SS,1,rx1_data[4],antenna[1].capture/capture_data[4]$_DFF_P_,30.57,69.99,-39.42,0.27,50.0
SS,1,rx1_data[5],antenna[1].capture/capture_data[5]$_DFF_P_,30.57,69.96,-39.38,0.27,50.0
SS,1,rx1_data[6],antenna[1].capture/capture_data[6]$_DFF_P_,30.53,69.95,-39.41,0.27,50.0
SS,1,rx1_data[7],antenna[1].capture/capture_data[7]$_DFF_P_,30.49,70.01,-39.52,0.27,50.0
SS,1,rx1_data[8],antenna[1].capture/capture_data[8]$_DFF_P_,30.61,70.04,-39.43,0.27,50.0
SS,1,rx1_data[9],antenna[1].capture/capture_data[9]$_DFF_P_,30.62,70.06,-39.44,0.27,50.0
SS,1,rx1_data[10],antenna[1].capture/capture_data[10]$_DFF_P_,30.60,70.07,-39.47,0.27,50.0
SS,1,rx1_data[11],antenna[1].capture/capture_data[11]$_DFF_P_,30.47,70.08,-39.60,0.27,50.0
SS,1,rx1_frame,antenna[1].capture/capture_frame$_DFF_P_,30.59,69.92,-39.33,0.27,50.0
SS,2,rx2_data[0],antenna[2].capture/capture_data[0]$_DFF_P_,30.44,68.00,-37.56,0.20,50.0
SS,2,rx2_data[1],antenna[2].capture/capture_data[1]$_DFF_P_,30.44,67.99,-37.55,0.20,50.0
SS,2,rx2_data[2],antenna[2].capture/capture_data[2]$_DFF_P_,30.46,67.98,-37.51,0.20,50.0
SS,2,rx2_data[3],antenna[2].capture/capture_data[3]$_DFF_P_,30.50,67.96,-37.46,0.20,50.0
SS,2,rx2_data[4],antenna[2].capture/capture_data[4]$_DFF_P_,30.53,67.93,-37.40,0.20,50.0
SS,2,rx2_data[5],antenna[2].capture/capture_data[5]$_DFF_P_,30.46,67.87,-37.41,0.20,50.0
SS,2,rx2_data[6],antenna[2].capture/capture_data[6]$_DFF_P_,30.49,67.87,-37.38,0.20,50.0
SS,2,rx2_data[7],antenna[2].capture/capture_data[7]$_DFF_P_,30.54,67.91,-37.37,0.20,50.0
SS,2,rx2_data[8],antenna[2].capture/capture_data[8]$_DFF_P_,30.53,67.94,-37.41,0.20,50.0
SS,2,rx2_data[9],antenna[2].capture/capture_data[9]$_DFF_P_,30.47,67.96,-37.49,0.20,50.0
SS,2,rx2_data[10],antenna[2].capture/capture_data[10]$_DFF_P_,30.47,67.97,-37.51,0.20,50.0
SS,2,rx2_data[11],antenna[2].capture/capture_data[11]$_DFF_P_,30.51,67.98,-37.46,0.20,50.0
SS,2,rx2_frame,antenna[2].capture/capture_frame$_DFF_P_,30.47,67.83,-37.36,0.20,50.0
SS,3,rx3_data[0],antenna[3].capture/capture_data[0]$_DFF_P_,30.63,74.77,-44.15,0.27,50.0
SS,3,rx3_data[1],antenna[3].capture/capture_data[1]$_DFF_P_,30.66,74.77,-44.11,0.27,50.0
SS,3,rx3_data[2],antenna[3].capture/capture_data[2]$_DFF_P_,30.48,74.74,-44.26,0.27,50.0
SS,3,rx3_data[3],antenna[3].capture/capture_data[3]$_DFF_P_,30.49,74.72,-44.23,0.27,50.0
SS,3,rx3_data[4],antenna[3].capture/capture_data[4]$_DFF_P_,30.49,74.69,-44.20,0.27,50.0
SS,3,rx3_data[5],antenna[3].capture/capture_data[5]$_DFF_P_,30.51,74.66,-44.15,0.27,50.0
SS,3,rx3_data[6],antenna[3].capture/capture_data[6]$_DFF_P_,30.50,74.69,-44.19,0.27,50.0
SS,3,rx3_data[7],antenna[3].capture/capture_data[7]$_DFF_P_,30.49,74.72,-44.23,0.27,50.0
SS,3,rx3_data[8],antenna[3].capture/capture_data[8]$_DFF_P_,30.51,74.75,-44.24,0.27,50.0
SS,3,rx3_data[9],antenna[3].capture/capture_data[9]$_DFF_P_,30.49,74.77,-44.28,0.27,50.0
SS,3,rx3_data[10],antenna[3].capture/capture_data[10]$_DFF_P_,30.49,74.78,-44.29,0.27,50.0
SS,3,rx3_data[11],antenna[3].capture/capture_data[11]$_DFF_P_,30.49,74.79,-44.29,0.27,50.0
SS,3,rx3_frame,antenna[3].capture/capture_frame$_DFF_P_,30.61,74.63,-44.02,0.27,50.0
