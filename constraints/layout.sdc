# Layout flow: functional clocks with the test controls free

set mode layout
source constraints/clocks.sdc
source constraints/scan.sdc
source constraints/demodulator.sdc
source constraints/packet.sdc
source constraints/resets_crossings.sdc
