round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,-11.2,-47.1,13.0,11.64,0,0,0,0,0,0,0,0.00
1,14.4,0.0,13.0,11.72,1,0,89,59,16,165,165,0.22
2,15.6,0.0,13.0,11.72,0,0,0,1,0,1,166,0.22
