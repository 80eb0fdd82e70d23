# NETLIST SIMULATIONS AND EQUIVALENCE
SCAN_SHIFT   := tools/scan_shift.sh
NETLIST_BIST := tools/netlist_bist.sh
XCHECK       := tools/xcheck.sh
EQUIVALENCE  := tools/eqcheck.sh
LAST_NETLIST := tools/last_netlist.sh
