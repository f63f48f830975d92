round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,9.9,0.0,1.1,23.45,0,0,0,0,0,0,0,0.00
1,7.5,0.0,1.1,23.91,0,1561,0,0,0,1561,1561,2.00
