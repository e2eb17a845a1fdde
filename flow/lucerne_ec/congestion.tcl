# Global-route congestion of the placed top, gcell by gcell

source flow/lucerne_ec/views.tcl
read_lef $::env(BAND_LEF)
set results $::env(RESULTS)
read_db $results/place.odb
source flow/common/layers.tcl

global_route -allow_congestion -congestion_report_file $results/reports/place_congestion_cells.rpt
