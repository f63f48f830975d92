round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,30.6,0.0,9.0,25.92,0,0,0,0,0,0,0,0.00
1,30.6,0.0,14.1,25.63,951,0,233,4,1,1189,1189,1.58
