# pnc power grid and taps

source [file dirname [info script]]/common.tcl
open_stage $out_dir/2_floorplan.odb

# Insert taps
# Rows run up to the macro edges so that the 2 um spare columns keep their rows.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y $macro_halo_y

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# M8 and M9 carry the block pins. The stack climbs one strap layer at a time, M5 to M6 to M7 to
# M8, so every via lands inside a strap. A stack from M5 straight to the 1.6 um M8 straps left M6
# and M7 pads wider than the kit allows.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$top_strap_pitch / 2 - $m7_strap_width}] \
  -pitch $top_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
  -pitch $top_strap_pitch -offset 2.75
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
  -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts
# The kit wants V6 and V7 cuts 46 nm apart and V8 cuts further, wider than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M5 straps onto the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {0 2.0 0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check every supply net and pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "pnc: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} { utl::error FLW 10 "$unconnected supply pins are unconnected" }

save_stage 3_pdn
