round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,7.5,0.0,1.1,23.91,0,0,0,0,0,0,0,0.00
1,22.8,0.0,10.0,23.73,760,0,149,6,8,923,923,1.21
2,22.8,0.0,11.5,23.70,128,0,38,0,5,171,1094,1.43
