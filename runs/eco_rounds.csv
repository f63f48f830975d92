round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,-5.0,-9.5,14.1,10.26,0,0,0,0,0,0,0,0.00
1,15.6,0.0,14.1,10.29,48,0,10,26,20,104,104,0.14
