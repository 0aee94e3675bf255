# Power grid: M1 and M2 rails, M5 and M6 straps over the core, M8 and M9 straps as the supply pins

# Strap pitch, from the static drop budget of 3% a rail (21 mV at 0.7 V)
#
# Sign-off feeds each rail at its M9 straps. From there the current runs along M8
# between two M9 straps, down the M5-to-M8 via stacks, along M5 between two M8
# straps, down the M2-to-M5 stacks and along the M1 and M2 rails between two M5
# straps. A line fed from both ends drops i * R' * span^2 / 8 under a spread load
# of i per um, and I * R' * span / 4 under a load I at its middle. The sign-off
# sheet resistances (M1 1.268, M2 0.832, M5 0.463, M8 0.401 ohm/sq) give R' of
# 28 ohm/um for a rail (M1 and M2 twins, 0.018 um each, cut every 0.54 um),
# 3.9 ohm/um for a 0.12 um M5 strap and 0.70 ohm/um for a 0.576 um M8 strap.
# The M2-to-M5 stack (3, 2 and 2 cuts) is 20 ohm, the M5-to-M8 stack (7 cuts a
# level) 4.0 ohm.
#
# The logic band draws 3.2 uA/um2 in its middle at the workload's power, clock
# tree included. An SRAM draws more (its Liberty power plus the 3 mW that
# sign-off adds, 8 mA over 702 um2), but its own M4 pins tie together the M5
# straps that cross it. Clock buffers draw 20 to 30 uA each. Where two of them
# sit at the middle of a rail:
#
#   M8, pitch P = 20 um:           3.2e-6 * 20 * 0.70 * 20^2 / 8   = 2.2 mV
#   V5 to V7 stacks, 4.0 ohm:      3.2e-6 * 5.4 * 20 * 4.0         = 1.4 mV
#   M5, 5.4 um apart, span 20 um:  3.2e-6 * 5.4 * 3.9 * 20^2 / 8   = 3.3 mV
#   V2 to V4 stacks, 20 ohm:       54e-6 * 20                      = 1.1 mV
#   rails, 5.4 um between M5:      54e-6 * 28 * 5.4 / 4            = 2.0 mV
#
# That is 10 mV of the 21 mV. At the band's average density the last two terms
# would be 0.4 mV together, so the clock buffers, not the mean, set them. A rail
# that ends in a macro halo beyond its last M5 strap is fed from one side only,
# and a buffer at its end takes I * R' * 5 um, 4 mV for 30 uA. The M5 span is
# the term to guard: at 40 um it would be 13 mV and at 60 um 30 mV.

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 runs at a quarter of the M8 pitch, so every M8 strap lies in the same gap
# between two M6 pairs. An M5-to-M8 stack needs an M6 pad the full height of the
# M8 strap, and pdngen drops the stack without a warning wherever an M6 strap
# of the other net runs under it. At a 5.4 um M6 pitch that took every stack off
# 4 of 11 VSS and 5 of 11 VDD M8 straps, and the VSS M5 spans in the middle of
# the band grew from 20 to 60 um.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.0 -offset 0.513
# M8 is no wider than M6 may be: an M5-to-M8 stack leaves an M6 pad as tall as
# the M8 strap, and the deck allows M6 640 nm across (M6.W.2, 148 markers under
# the 1.6 um straps of run 014).
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 9.424 -pitch 20 -offset 4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20 -offset 4
# One cut every 0.54 um joins the twin rails. The default array puts a cut every
# 36 nm, about 4.9 million in the core, which the detailed router holds shape by
# shape in every routing window and which ran it out of memory.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts spread wider than the via rules' default: V6 and V7 need 78 nm of pitch
# and V8 114 nm, or the sign-off deck flags them
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1 1 1 1} -default
add_pdn_connect -grid sram -layers {M4 M5}
