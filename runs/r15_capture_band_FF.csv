corner,port,lane,flop,delay_ps,insertion_ps,band_ps,spread_ps,limit_ps
FF,0,rx0_data[0],antenna[0].capture/capture_data[0]$_DFF_P_,11.85,50.54,-38.70,0.28,50.0
FF,0,rx0_data[1],antenna[0].capture/capture_data[1]$_DFF_P_,11.84,50.53,-38.69,0.28,50.0
FF,0,rx0_data[2],antenna[0].capture/capture_data[2]$_DFF_P_,11.90,50.52,-38.61,0.28,50.0
FF,0,rx0_data[3],antenna[0].capture/capture_data[3]$_DFF_P_,11.87,50.48,-38.60,0.28,50.0
FF,0,rx0_data[4],antenna[0].capture/capture_data[4]$_DFF_P_,11.88,50.43,-38.55,0.28,50.0
FF,0,rx0_data[5],antenna[0].capture/capture_data[5]$_DFF_P_,11.92,50.39,-38.48,0.28,50.0
FF,0,rx0_data[6],antenna[0].capture/capture_data[6]$_DFF_P_,11.90,50.32,-38.42,0.28,50.0
FF,0,rx0_data[7],antenna[0].capture/capture_data[7]$_DFF_P_,11.91,50.38,-38.47,0.28,50.0
FF,0,rx0_data[8],antenna[0].capture/capture_data[8]$_DFF_P_,11.92,50.42,-38.50,0.28,50.0
FF,0,rx0_data[9],antenna[0].capture/capture_data[9]$_DFF_P_,11.88,50.45,-38.57,0.28,50.0
FF,0,rx0_data[10],antenna[0].capture/capture_data[10]$_DFF_P_,11.85,50.49,-38.64,0.28,50.0
FF,0,rx0_data[11],antenna[0].capture/capture_data[11]$_DFF_P_,11.85,50.50,-38.65,0.28,50.0
FF,0,rx0_frame,antenna[0].capture/capture_frame$_DFF_P_,11.85,50.30,-38.45,0.28,50.0
FF,1,rx1_data[0],antenna[1].capture/capture_data[0]$_DFF_P_,11.85,48.08,-36.23,0.32,50.0
FF,1,rx1_data[1],antenna[1].capture/capture_data[1]$_DFF_P_,11.86,48.07,-36.21,0.32,50.0
FF,1,rx1_data[2],antenna[1].capture/capture_data[2]$_DFF_P_,11.86,48.04,-36.18,0.32,50.0
FF,1,rx1_data[3],antenna[1].capture/capture_data[3]$_DFF_P_,11.89,48.00,-36.11,0.32,50.0
FF,1,rx1_data[4],antenna[1].capture/capture_data[4]$_DFF_P_,11.90,47.96,-36.06,0.32,50.0
FF,1,rx1_data[5],antenna[1].capture/capture_data[5]$_DFF_P_,11.90,47.91,-36.01,0.32,50.0
FF,1,rx1_data[6],antenna[1].capture/capture_data[6]$_DFF_P_,11.87,47.89,-36.02,0.32,50.0
FF,1,rx1_data[7],antenna[1].capture/capture_data[7]$_DFF_P_,11.85,47.99,-36.14,0.32,50.0
FF,1,rx1_data[8],antenna[1].capture/capture_data[8]$_DFF_P_,11.92,48.04,-36.12,0.32,50.0
FF,1,rx1_data[9],antenna[1].capture/capture_data[9]$_DFF_P_,11.92,48.07,-36.15,0.32,50.0
FF,1,rx1_data[10],antenna[1].capture/capture_data[10]$_DFF_P_,11.91,48.09,-36.18,0.32,50.0
FF,1,rx1_data[11],antenna[1].capture/capture_data[11]$_DFF_P_,11.84,48.10,-36.25,0.32,50.0
FF,1,rx1_frame,antenna[1].capture/capture_frame$_DFF_P_,11.91,47.84,-35.93,0.32,50.0
FF,2,rx2_data[0],antenna[2].capture/capture_data[0]$_DFF_P_,11.83,46.57,-34.74,0.29,50.0
FF,2,rx2_data[1],antenna[2].capture/capture_data[1]$_DFF_P_,11.83,46.56,-34.73,0.29,50.0
FF,2,rx2_data[2],antenna[2].capture/capture_data[2]$_DFF_P_,11.84,46.54,-34.70,0.29,50.0
FF,2,rx2_data[3],antenna[2].capture/capture_data[3]$_DFF_P_,11.86,46.51,-34.65,0.29,50.0
FF,2,rx2_data[4],antenna[2].capture/capture_data[4]$_DFF_P_,11.87,46.47,-34.60,0.29,50.0
FF,2,rx2_data[5],antenna[2].capture/capture_data[5]$_DFF_P_,11.84,46.37,-34.53,0.29,50.0
FF,2,rx2_data[6],antenna[2].capture/capture_data[6]$_DFF_P_,11.85,46.37,-34.52,0.29,50.0
FF,2,rx2_data[7],antenna[2].capture/capture_data[7]$_DFF_P_,11.88,46.43,-34.56,0.29,50.0
FF,2,rx2_data[8],antenna[2].capture/capture_data[8]$_DFF_P_,11.87,46.47,-34.60,0.29,50.0
FF,2,rx2_data[9],antenna[2].capture/capture_data[9]$_DFF_P_,11.85,46.51,-34.67,0.29,50.0
FF,2,rx2_data[10],antenna[2].capture/capture_data[10]$_DFF_P_,11.84,46.53,-34.69,0.29,50.0
FF,2,rx2_data[11],antenna[2].capture/capture_data[11]$_DFF_P_,11.86,46.54,-34.68,0.29,50.0
FF,2,rx2_frame,antenna[2].capture/capture_frame$_DFF_P_,11.84,46.30,-34.45,0.29,50.0
FF,3,rx3_data[0],antenna[3].capture/capture_data[0]$_DFF_P_,11.92,50.76,-38.84,0.32,50.0
FF,3,rx3_data[1],antenna[3].capture/capture_data[1]$_DFF_P_,11.94,50.75,-38.81,0.32,50.0
FF,3,rx3_data[2],antenna[3].capture/capture_data[2]$_DFF_P_,11.85,50.71,-38.86,0.32,50.0
FF,3,rx3_data[3],antenna[3].capture/capture_data[3]$_DFF_P_,11.85,50.68,-38.82,0.32,50.0
FF,3,rx3_data[4],antenna[3].capture/capture_data[4]$_DFF_P_,11.85,50.63,-38.78,0.32,50.0
FF,3,rx3_data[5],antenna[3].capture/capture_data[5]$_DFF_P_,11.86,50.58,-38.71,0.32,50.0
FF,3,rx3_data[6],antenna[3].capture/capture_data[6]$_DFF_P_,11.86,50.62,-38.76,0.32,50.0
FF,3,rx3_data[7],antenna[3].capture/capture_data[7]$_DFF_P_,11.85,50.67,-38.82,0.32,50.0
FF,3,rx3_data[8],antenna[3].capture/capture_data[8]$_DFF_P_,11.86,50.72,-38.86,0.32,50.0
FF,3,rx3_data[9],antenna[3].capture/capture_data[9]$_DFF_P_,11.85,50.75,-38.90,0.32,50.0
FF,3,rx3_data[10],antenna[3].capture/capture_data[10]$_DFF_P_,11.85,50.77,-38.92,0.32,50.0
FF,3,rx3_data[11],antenna[3].capture/capture_data[11]$_DFF_P_,11.86,50.78,-38.93,0.32,50.0
FF,3,rx3_frame,antenna[3].capture/capture_frame$_DFF_P_,11.91,50.53,-38.61,0.32,50.0
