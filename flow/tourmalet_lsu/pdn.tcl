# tourmalet_lsu power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid, supply pins on the M9 straps under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Follow-pin rails for the top-logic column
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps for the top-logic column
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 1.0

# M8 and M9 straps from the bumps
# Bumps stand on one 50 um array as 16 um pads, the rails alternating. Straps at 8 um per rail put two
# of them under every pad, so each pad feeds at several points. The straps are as wide
# as the layers allow (2.0 um). With sign-off's powers and feed points on run P26's
# database, dividing one layer's resistance by ten at a time showed the feed from the
# bumps (M9, M7, M8) to carry about half of the worst drop; widening M8 and M9 from 1.6
# to 2.0 um at the same pitch took the die's worst from 8.53 to 5.93 mV on VDD
# and from 6.10 to 5.25 mV on VSS with the column straps below, and takes no signal
# track, since the top routes signals up to M7.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0

# Vias
# Stock via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing,
# so those connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles join the M7 straps at their M6 pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lsu_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register files get M5 straps over their M4 pins, joined to the M7 straps
# Each register file draws 1.5 mW from 8 um of width. At the top-logic column's pitches
# its pins read 12 to 16 mV on VSS against 4 to 8 mV for the logic beside them (run
# P19), so the macro grid has twice their straps and vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

# Added straps over the top-logic column
source [file join [file dirname [info script]] pdn_hotspots.tcl]
