round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,26.5,0.0,1.6,23.17,0,0,0,0,0,0,0,0.00
1,26.5,0.0,9.8,23.18,34,0,22,5,3,64,64,0.08
2,26.5,0.0,10.3,23.18,0,0,2,0,0,2,66,0.09
