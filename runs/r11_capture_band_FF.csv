corner,port,lane,flop,delay_ps,insertion_ps,band_ps,spread_ps,limit_ps
FF,0,rx0_data[0],antenna[0].capture/capture_data[0]$_DFF_P_,11.85,50.56,-38.72,0.28,50.0
FF,0,rx0_data[1],antenna[0].capture/capture_data[1]$_DFF_P_,11.84,50.55,-38.71,0.28,50.0
FF,0,rx0_data[2],antenna[0].capture/capture_data[2]$_DFF_P_,11.90,50.54,-38.63,0.28,50.0
FF,0,rx0_data[3],antenna[0].capture/capture_data[3]$_DFF_P_,11.87,50.50,-38.62,0.28,50.0
FF,0,rx0_data[4],antenna[0].capture/capture_data[4]$_DFF_P_,11.88,50.45,-38.57,0.28,50.0
FF,0,rx0_data[5],antenna[0].capture/capture_data[5]$_DFF_P_,11.92,50.41,-38.50,0.28,50.0
FF,0,rx0_data[6],antenna[0].capture/capture_data[6]$_DFF_P_,11.90,50.34,-38.44,0.28,50.0
FF,0,rx0_data[7],antenna[0].capture/capture_data[7]$_DFF_P_,11.91,50.40,-38.49,0.28,50.0
FF,0,rx0_data[8],antenna[0].capture/capture_data[8]$_DFF_P_,11.92,50.44,-38.52,0.28,50.0
FF,0,rx0_data[9],antenna[0].capture/capture_data[9]$_DFF_P_,11.88,50.47,-38.59,0.28,50.0
FF,0,rx0_data[10],antenna[0].capture/capture_data[10]$_DFF_P_,11.85,50.51,-38.66,0.28,50.0
FF,0,rx0_data[11],antenna[0].capture/capture_data[11]$_DFF_P_,11.85,50.52,-38.67,0.28,50.0
FF,0,rx0_frame,antenna[0].capture/capture_frame$_DFF_P_,11.85,50.32,-38.47,0.28,50.0
FF,1,rx1_data[0],antenna[1].capture/capture_data[0]$_DFF_P_,11.85,48.09,-36.24,0.32,50.0
FF,1,rx1_data[1],antenna[1].capture/capture_data[1]$_DFF_P_,11.86,48.08,-36.22,0.32,50.0
FF,1,rx1_data[2],antenna[1].capture/capture_data[2]$_DFF_P_,11.86,48.05,-36.19,0.32,50.0
FF,1,rx1_data[3],antenna[1].capture/capture_data[3]$_DFF_P_,11.89,48.02,-36.12,0.32,50.0
FF,1,rx1_data[4],antenna[1].capture/capture_data[4]$_DFF_P_,11.90,47.97,-36.08,0.32,50.0
FF,1,rx1_data[5],antenna[1].capture/capture_data[5]$_DFF_P_,11.90,47.92,-36.02,0.32,50.0
FF,1,rx1_data[6],antenna[1].capture/capture_data[6]$_DFF_P_,11.87,47.91,-36.03,0.32,50.0
FF,1,rx1_data[7],antenna[1].capture/capture_data[7]$_DFF_P_,11.85,48.01,-36.15,0.32,50.0
FF,1,rx1_data[8],antenna[1].capture/capture_data[8]$_DFF_P_,11.92,48.05,-36.13,0.32,50.0
FF,1,rx1_data[9],antenna[1].capture/capture_data[9]$_DFF_P_,11.92,48.08,-36.16,0.32,50.0
FF,1,rx1_data[10],antenna[1].capture/capture_data[10]$_DFF_P_,11.91,48.10,-36.19,0.32,50.0
FF,1,rx1_data[11],antenna[1].capture/capture_data[11]$_DFF_P_,11.84,48.11,-36.27,0.32,50.0
FF,1,rx1_frame,antenna[1].capture/capture_frame$_DFF_P_,11.91,47.85,-35.95,0.32,50.0
FF,2,rx2_data[0],antenna[2].capture/capture_data[0]$_DFF_P_,11.89,45.99,-34.10,0.27,50.0
FF,2,rx2_data[1],antenna[2].capture/capture_data[1]$_DFF_P_,11.86,45.98,-34.12,0.27,50.0
FF,2,rx2_data[2],antenna[2].capture/capture_data[2]$_DFF_P_,11.84,45.95,-34.11,0.27,50.0
FF,2,rx2_data[3],antenna[2].capture/capture_data[3]$_DFF_P_,11.85,45.92,-34.07,0.27,50.0
FF,2,rx2_data[4],antenna[2].capture/capture_data[4]$_DFF_P_,11.87,45.88,-34.02,0.27,50.0
FF,2,rx2_data[5],antenna[2].capture/capture_data[5]$_DFF_P_,11.84,45.78,-33.94,0.27,50.0
FF,2,rx2_data[6],antenna[2].capture/capture_data[6]$_DFF_P_,11.92,45.77,-33.85,0.27,50.0
FF,2,rx2_data[7],antenna[2].capture/capture_data[7]$_DFF_P_,11.86,45.86,-34.00,0.27,50.0
FF,2,rx2_data[8],antenna[2].capture/capture_data[8]$_DFF_P_,11.87,45.89,-34.02,0.27,50.0
FF,2,rx2_data[9],antenna[2].capture/capture_data[9]$_DFF_P_,11.85,45.93,-34.07,0.27,50.0
FF,2,rx2_data[10],antenna[2].capture/capture_data[10]$_DFF_P_,11.84,45.95,-34.11,0.27,50.0
FF,2,rx2_data[11],antenna[2].capture/capture_data[11]$_DFF_P_,11.86,45.96,-34.10,0.27,50.0
FF,2,rx2_frame,antenna[2].capture/capture_frame$_DFF_P_,11.84,45.72,-33.87,0.27,50.0
FF,3,rx3_data[0],antenna[3].capture/capture_data[0]$_DFF_P_,11.92,51.12,-39.20,0.32,50.0
FF,3,rx3_data[1],antenna[3].capture/capture_data[1]$_DFF_P_,11.94,51.11,-39.17,0.32,50.0
FF,3,rx3_data[2],antenna[3].capture/capture_data[2]$_DFF_P_,11.85,51.07,-39.22,0.32,50.0
FF,3,rx3_data[3],antenna[3].capture/capture_data[3]$_DFF_P_,11.85,51.04,-39.18,0.32,50.0
FF,3,rx3_data[4],antenna[3].capture/capture_data[4]$_DFF_P_,11.85,50.99,-39.14,0.32,50.0
FF,3,rx3_data[5],antenna[3].capture/capture_data[5]$_DFF_P_,11.86,50.94,-39.07,0.32,50.0
FF,3,rx3_data[6],antenna[3].capture/capture_data[6]$_DFF_P_,11.86,50.98,-39.12,0.32,50.0
FF,3,rx3_data[7],antenna[3].capture/capture_data[7]$_DFF_P_,11.85,51.03,-39.18,0.32,50.0
FF,3,rx3_data[8],antenna[3].capture/capture_data[8]$_DFF_P_,11.86,51.08,-39.22,0.32,50.0
FF,3,rx3_data[9],antenna[3].capture/capture_data[9]$_DFF_P_,11.85,51.11,-39.26,0.32,50.0
FF,3,rx3_data[10],antenna[3].capture/capture_data[10]$_DFF_P_,11.85,51.13,-39.28,0.32,50.0
FF,3,rx3_data[11],antenna[3].capture/capture_data[11]$_DFF_P_,11.86,51.15,-39.29,0.32,50.0
FF,3,rx3_frame,antenna[3].capture/capture_frame$_DFF_P_,11.91,50.89,-38.97,0.32,50.0
