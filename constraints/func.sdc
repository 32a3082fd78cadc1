set pktbuf_mode func

source constraints/clocks.tcl
source constraints/modes.tcl
source constraints/electrical.tcl
source constraints/rmii.tcl
source constraints/host.tcl
source constraints/jtag.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
