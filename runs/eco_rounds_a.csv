round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,25.1,0.0,8.3,24.29,0,0,0,0,0,0,0,0.00
1,25.1,0.0,10.2,24.31,28,0,24,5,0,57,57,0.08
