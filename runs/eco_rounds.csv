round,wns_ps,tns_ps,hold_ps,slvt_pct,added,removed,resized,swapped,moved,touched,touched_total,touched_pct
0,-10.9,-171.1,3.8,24.57,0,0,0,0,0,0,0,0.00
1,15.5,0.0,9.0,24.68,7,0,221,137,17,382,382,0.40
