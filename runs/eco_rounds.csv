round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,-11.1,-46.6,13.0,11.75,0,0,0,0,0,0,0,0.00
1,15.5,0.0,13.0,11.83,3,0,94,62,29,188,188,0.25
