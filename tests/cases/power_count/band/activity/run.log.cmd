cd /case && obj/bench +verilator+seed+1 +test=workload +period_ns=7.142 +so_counts=counts.txt
