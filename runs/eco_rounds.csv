round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,-14.9,-486.0,14.3,22.21,0,0,0,0,0,0,0,0.00
1,13.0,0.0,14.3,22.41,56,0,386,237,75,754,754,0.82
2,15.6,0.0,14.3,22.41,33,0,22,7,2,64,818,0.89
