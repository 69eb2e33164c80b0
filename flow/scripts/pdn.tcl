# ============================================================================
# pdn.tcl    Power grid, M1 rails to M9 straps
# ============================================================================

source $::env(BIE_ROOT)/flow/scripts/setup.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, local straps on M5 and M6, M7 across everything, and
# wide M8 and M9 straps that carry power only, each rail every 5.2 um with
# the 1.0 um spacing that wide metal needs there. The 10 um pitch before it
# dropped 22.5 mV at macro 4 on the grid alone (run grid_drop).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.200 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.200 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Each macro sits in a ring whose M6 sides lie in the gaps at both of its
# ends, and two M5 straps per rail, 1.5 um wide, cross it to meet its M4 rails.
# Two M7 straps per rail over the macro, on the M5 pattern, join the ring to
# M8. The ring and M7 feed the straps, so M6 over the macro stays free for
# the buses that cross the columns. A macro grid only reaches as far as its own
# outline, which is why the gap straps are the ring's sides.
define_pdn_grid -name macro -macro -cells $bie::macro_master -voltage_domains CORE \
  -halo {2 2 2 2}

add_pdn_ring   -grid macro -layers {M5 M6} -widths {0.6 0.6} -spacings {0.2 0.2} \
  -core_offsets {0.3 0.3}
add_pdn_stripe -grid macro -layer M5 -width 1.500 -spacing 0.500 -pitch 4.000 -offset 1.180 \
  -starts_with POWER -extend_to_core_ring

# M7 is at most 0.64 um wide (M7.W.2, three misses at 1.0 um in run gds1),
# so the straps keep their centres at the widest width the core grid uses.
add_pdn_stripe -grid macro -layer M7 -width 0.544 -spacing 1.456 -pitch 4.000 -offset 1.658 \
  -starts_with POWER -extend_to_core_ring

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macro -layers {M7 M8}
