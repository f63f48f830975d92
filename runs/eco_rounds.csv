round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,-14.3,-80.4,14.3,12.65,0,0,0,0,0,0,0,0.00
1,15.8,0.0,14.3,12.74,43,0,85,44,60,232,232,0.30
