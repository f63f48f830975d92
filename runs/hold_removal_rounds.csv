round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,11.1,0.0,9.0,25.49,0,0,0,0,0,0,0,0.00
1,30.6,0.0,9.0,25.92,0,1538,0,0,0,1538,1538,2.00
