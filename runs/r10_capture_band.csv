port,lane,flop,ss_delay_ps,ss_insertion_ps,ss_band_ps,ff_delay_ps,ff_insertion_ps,ff_band_ps
0,rx0_data[0],antenna[0].capture/capture_data[0]$_DFF_P_,30.47,74.01,-43.54,11.85,50.24,-38.39
0,rx0_data[1],antenna[0].capture/capture_data[1]$_DFF_P_,30.47,74.00,-43.54,11.84,50.23,-38.38
0,rx0_data[2],antenna[0].capture/capture_data[2]$_DFF_P_,30.58,73.99,-43.41,11.90,50.21,-38.31
0,rx0_data[3],antenna[0].capture/capture_data[3]$_DFF_P_,30.53,73.97,-43.44,11.87,50.17,-38.30
0,rx0_data[4],antenna[0].capture/capture_data[4]$_DFF_P_,30.55,73.94,-43.39,11.88,50.12,-38.24
0,rx0_data[5],antenna[0].capture/capture_data[5]$_DFF_P_,30.61,73.92,-43.31,11.92,50.08,-38.17
0,rx0_data[6],antenna[0].capture/capture_data[6]$_DFF_P_,30.51,73.87,-43.36,11.87,50.02,-38.15
0,rx0_data[7],antenna[0].capture/capture_data[7]$_DFF_P_,30.53,73.91,-43.38,11.87,50.07,-38.20
0,rx0_data[8],antenna[0].capture/capture_data[8]$_DFF_P_,30.56,73.94,-43.38,11.88,50.11,-38.23
0,rx0_data[9],antenna[0].capture/capture_data[9]$_DFF_P_,30.55,73.95,-43.40,11.88,50.14,-38.26
0,rx0_data[10],antenna[0].capture/capture_data[10]$_DFF_P_,30.49,73.98,-43.49,11.85,50.19,-38.33
0,rx0_data[11],antenna[0].capture/capture_data[11]$_DFF_P_,30.48,73.98,-43.50,11.85,50.19,-38.34
0,rx0_frame,antenna[0].capture/capture_frame$_DFF_P_,30.58,73.86,-43.28,11.90,49.99,-38.09
1,rx1_data[0],antenna[1].capture/capture_data[0]$_DFF_P_,30.47,70.95,-40.47,11.85,48.64,-36.80
1,rx1_data[1],antenna[1].capture/capture_data[1]$_DFF_P_,30.50,70.94,-40.44,11.86,48.64,-36.78
1,rx1_data[2],antenna[1].capture/capture_data[2]$_DFF_P_,30.50,70.92,-40.42,11.86,48.61,-36.75
1,rx1_data[3],antenna[1].capture/capture_data[3]$_DFF_P_,30.56,70.90,-40.34,11.89,48.57,-36.68
1,rx1_data[4],antenna[1].capture/capture_data[4]$_DFF_P_,30.57,70.87,-40.31,11.90,48.53,-36.63
1,rx1_data[5],antenna[1].capture/capture_data[5]$_DFF_P_,30.57,70.84,-40.27,11.90,48.47,-36.57
1,rx1_data[6],antenna[1].capture/capture_data[6]$_DFF_P_,30.55,70.83,-40.28,11.88,48.46,-36.58
1,rx1_data[7],antenna[1].capture/capture_data[7]$_DFF_P_,30.51,70.89,-40.39,11.86,48.56,-36.70
1,rx1_data[8],antenna[1].capture/capture_data[8]$_DFF_P_,30.63,70.92,-40.29,11.93,48.61,-36.68
1,rx1_data[9],antenna[1].capture/capture_data[9]$_DFF_P_,30.64,70.94,-40.30,11.93,48.64,-36.71
1,rx1_data[10],antenna[1].capture/capture_data[10]$_DFF_P_,30.62,70.95,-40.34,11.92,48.66,-36.74
1,rx1_data[11],antenna[1].capture/capture_data[11]$_DFF_P_,30.49,70.96,-40.47,11.85,48.67,-36.81
1,rx1_frame,antenna[1].capture/capture_frame$_DFF_P_,30.59,70.80,-40.21,11.91,48.41,-36.50
2,rx2_data[0],antenna[2].capture/capture_data[0]$_DFF_P_,30.57,69.13,-38.55,11.90,46.95,-35.05
2,rx2_data[1],antenna[2].capture/capture_data[1]$_DFF_P_,30.57,69.12,-38.55,11.90,46.94,-35.04
2,rx2_data[2],antenna[2].capture/capture_data[2]$_DFF_P_,30.59,69.11,-38.52,11.91,46.92,-35.01
2,rx2_data[3],antenna[2].capture/capture_data[3]$_DFF_P_,30.55,69.09,-38.53,11.88,46.88,-35.00
2,rx2_data[4],antenna[2].capture/capture_data[4]$_DFF_P_,30.53,69.07,-38.53,11.87,46.85,-34.98
2,rx2_data[5],antenna[2].capture/capture_data[5]$_DFF_P_,30.47,68.99,-38.52,11.84,46.73,-34.89
2,rx2_data[6],antenna[2].capture/capture_data[6]$_DFF_P_,30.51,68.99,-38.48,11.86,46.73,-34.87
2,rx2_data[7],antenna[2].capture/capture_data[7]$_DFF_P_,30.54,69.03,-38.49,11.88,46.79,-34.91
2,rx2_data[8],antenna[2].capture/capture_data[8]$_DFF_P_,30.54,69.08,-38.54,11.88,46.87,-34.99
2,rx2_data[9],antenna[2].capture/capture_data[9]$_DFF_P_,30.51,69.21,-38.70,11.86,47.08,-35.21
2,rx2_data[10],antenna[2].capture/capture_data[10]$_DFF_P_,30.50,69.24,-38.74,11.86,47.13,-35.27
2,rx2_data[11],antenna[2].capture/capture_data[11]$_DFF_P_,30.54,69.25,-38.71,11.88,47.14,-35.26
2,rx2_frame,antenna[2].capture/capture_frame$_DFF_P_,30.48,68.95,-38.47,11.85,46.67,-34.82
3,rx3_data[0],antenna[3].capture/capture_data[0]$_DFF_P_,30.64,72.68,-42.04,11.93,49.46,-37.53
3,rx3_data[1],antenna[3].capture/capture_data[1]$_DFF_P_,30.67,72.67,-42.00,11.94,49.45,-37.51
3,rx3_data[2],antenna[3].capture/capture_data[2]$_DFF_P_,30.49,72.65,-42.16,11.85,49.41,-37.56
3,rx3_data[3],antenna[3].capture/capture_data[3]$_DFF_P_,30.50,72.63,-42.12,11.86,49.38,-37.52
3,rx3_data[4],antenna[3].capture/capture_data[4]$_DFF_P_,30.50,72.60,-42.10,11.86,49.33,-37.48
3,rx3_data[5],antenna[3].capture/capture_data[5]$_DFF_P_,30.52,72.56,-42.05,11.87,49.28,-37.41
3,rx3_data[6],antenna[3].capture/capture_data[6]$_DFF_P_,30.50,72.59,-42.09,11.86,49.32,-37.47
3,rx3_data[7],antenna[3].capture/capture_data[7]$_DFF_P_,30.49,72.63,-42.13,11.85,49.38,-37.52
3,rx3_data[8],antenna[3].capture/capture_data[8]$_DFF_P_,30.51,72.65,-42.15,11.86,49.42,-37.56
3,rx3_data[9],antenna[3].capture/capture_data[9]$_DFF_P_,30.49,72.67,-42.19,11.85,49.45,-37.60
3,rx3_data[10],antenna[3].capture/capture_data[10]$_DFF_P_,30.49,72.69,-42.19,11.85,49.48,-37.62
3,rx3_data[11],antenna[3].capture/capture_data[11]$_DFF_P_,30.49,72.69,-42.20,11.86,49.49,-37.63
3,rx3_frame,antenna[3].capture/capture_frame$_DFF_P_,30.62,72.53,-41.92,11.92,49.23,-37.31
