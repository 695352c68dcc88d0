x_um,y_um,decap_um2,decap_pf
0,0,25389,70.90
0,200,17380,48.29
0,400,23604,65.87
0,600,20298,56.58
0,800,7593,20.91
0,1000,9794,27.15
0,1200,24454,68.28
0,1400,25414,70.98
0,1600,6757,18.87
200,0,11774,32.88
200,200,2941,8.01
200,400,606,1.69
200,600,8413,23.19
200,800,8183,22.60
200,1000,16164,45.12
200,1200,6432,17.95
200,1400,6470,18.06
200,1600,178,0.50
400,0,11393,31.82
400,200,2259,6.21
400,600,5755,15.82
400,800,9299,25.73
400,1000,10700,29.77
400,1200,3729,10.39
400,1400,5432,15.15
600,0,11413,31.87
600,200,3059,8.47
600,600,7561,20.86
600,800,6768,18.53
600,1000,6722,18.58
600,1200,2273,6.33
600,1400,5476,15.26
800,0,11393,31.82
800,200,5354,14.87
800,600,9469,26.20
800,800,6136,16.77
800,1000,9228,25.64
800,1200,3964,11.05
800,1400,5331,14.86
1000,0,11179,31.21
1000,200,6494,18.01
1000,400,103,0.28
1000,600,7878,21.78
1000,800,5530,15.15
1000,1000,6069,16.82
1000,1200,3034,8.41
1000,1400,3395,9.41
1200,0,11306,31.57
1200,200,3955,10.90
1200,400,15,0.04
1200,600,5494,15.06
1200,800,5351,14.62
1200,1000,3954,10.87
1200,1200,2919,8.09
1200,1400,4218,11.73
1400,0,11191,31.25
1400,200,7807,21.71
1400,400,160,0.44
1400,600,5768,15.79
1400,800,5380,14.71
1400,1000,6906,19.06
1400,1200,5273,14.70
1400,1400,4667,12.99
1600,0,10371,28.94
1600,200,10478,29.23
1600,600,6399,17.53
1600,800,5253,14.34
1600,1000,6200,17.13
1600,1200,5098,14.22
1600,1400,5539,15.47
1800,0,11418,31.89
1800,200,10970,30.58
1800,400,187,0.51
1800,600,10652,29.48
1800,800,6006,16.33
1800,1000,9012,25.02
1800,1200,5980,16.69
1800,1400,6029,16.83
2000,0,11324,31.62
2000,200,10939,30.52
2000,600,14216,39.49
2000,800,9694,26.78
2000,1000,13185,36.72
2000,1200,5614,15.66
2000,1400,5616,15.68
2200,0,11120,31.05
2200,200,9783,27.28
2200,400,83,0.23
2200,600,10123,27.99
2200,800,25010,69.84
2200,1000,17641,49.27
2200,1200,5839,16.28
2200,1400,5581,15.57
2400,0,11070,30.91
2400,200,4549,12.62
2400,600,8350,22.99
2400,800,19824,55.22
2400,1000,17585,49.11
2400,1200,5585,15.59
2400,1400,5374,15.00
2600,0,8214,22.83
2600,200,3531,9.63
2600,400,2832,7.73
2600,600,8891,24.48
2600,800,4944,13.47
2600,1000,14938,41.68
2600,1200,3469,9.67
2600,1400,3333,9.29
2800,0,12048,33.58
2800,200,8005,22.22
2800,400,7212,19.82
2800,600,12668,35.12
2800,800,5634,15.35
2800,1000,13526,37.68
3000,0,11418,31.89
3000,200,11912,33.25
3000,400,12908,35.82
3000,600,7655,21.03
3000,800,11429,31.59
3000,1000,14738,41.08
3200,0,6196,17.29
3200,200,6572,18.32
3200,400,13677,38.15
3200,600,11890,33.13
3200,800,13601,37.96
3200,1000,9876,27.56
