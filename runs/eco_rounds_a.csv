round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,14.5,0.0,6.3,22.29,0,0,0,0,0,0,0,0.00
1,22.2,0.0,14.3,22.21,356,0,67,4,0,427,427,0.46
