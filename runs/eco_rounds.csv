round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,-10.5,-76.4,11.0,10.36,0,0,0,0,0,0,0,0.00
1,15.6,0.0,11.0,10.40,0,0,59,31,7,97,97,0.13
