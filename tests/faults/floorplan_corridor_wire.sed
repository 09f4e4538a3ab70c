# a routed M6 wire of scan_in[3] on track 63, inside the lowest corridor
/^ *- scan_in\[3\] ( PIN scan_in\[3\] )/s/ + USE SIGNAL ;/ + USE SIGNAL + ROUTED M6 ( 1000 4048 ) ( 5000 * ) ;/
