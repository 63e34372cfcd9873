# CELL ROWS AND MESH
# M1 and M2 rails and M5 straps feed the top's own rows; an M8/M9 mesh spans
# the whole block and is its supply pins. Where the mesh crosses an M5 strap,
# a via stack through M6 and M7 joins them, so no strap of M6 or M7 is laid.
# Sign-off's IR analysis draws each slice's current at the middle of each of
# its M5 straps (y 98.685 in the top), and at a 10.8 um pitch most of the drop
# lay along the 0.12 um strap between that point and the nearest stack. The
# 5.616 um pitch and its offset put a VDD strap 0.51 um below that line and a
# VSS strap 0.51 um above it. Straps of 1.8 um keep the 1.0 um spacing that
# wide M8 and M9 need.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.008 -pitch 5.616 -offset 2.452
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.008 -pitch 5.616 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# An M6 pad as tall as the M8 strap breaks the 640 nm limit on M6 width, so
# the stack is split into single cuts on M6 and M7, each with pads of its own
# that enclose the cut above. The 128 nm pitch gives the 54 nm M6 pads the
# 72 nm spacing of wide M6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.128 -split_cuts {M6 0.128 M7 0.128}
# V8 cuts need more space than pdngen leaves
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TRACKER MACROS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M8 OVER THE PORT BANDS
# Between the slices' halos and the core's north and south edges pdngen lays
# M8 strips where no whole strap fits. They are the only M8 over parts of
# the port bands, and the bands' rails reach the mesh through them: with the
# strips taken out, sign-off's IR check read 4.1 V of drop on VDD in the
# south band and 1.35 V on VSS in the north band. The VDD and VSS strips over
# the north band stand 48 nm apart.

# SLICE STACKS
# The slices' supply pins are their M5 straps. Each meets the M8 strap of its
# own net in a stack laid here rather than by pdngen, whose split cuts stand
# 128 nm apart because of the spacing of their 54 nm M6 pads, and which held
# about a quarter of the top's drop. Here the M6 pads are 32 nm tall and
# 70 nm wide, so the cuts stand 80 nm apart, the V7 spacing, and one
# continuous M7 line joins them: 22 cuts a layer against 14, centred on the
# strap. Extraction refuses a via of more than 16 cuts on a layer, and the
# drop analysis takes a short via for a single node, so a stack is two vias
# of 11 levels, each 0.88 um tall, one above the other.
# pdngen's check warns that the slices are cut off, since it runs first.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stack_pitch [dbu 0.080]
set stack_levels 11
set stack_part [expr {$stack_levels * $stack_pitch}]
set cut_half [dbu 0.016]
set pad_half [dbu 0.035]

# one via of each layer pair, 11 levels, centred on its middle level
set half [expr {$stack_part / 2}]
set via56 [odb::dbVia_create $block slice_stack_m5_m6]
set via67 [odb::dbVia_create $block slice_stack_m6_m7]
set via78 [odb::dbVia_create $block slice_stack_m7_m8]
odb::dbBox_create $via56 [$tech findLayer M5] [dbu -0.060] -$half [dbu 0.060] $half
odb::dbBox_create $via67 [$tech findLayer M7] -$cut_half -$half $cut_half $half
odb::dbBox_create $via78 [$tech findLayer M7] -$cut_half -$half $cut_half $half
odb::dbBox_create $via78 [$tech findLayer M8] -$cut_half -$half $cut_half $half
for {set level 0} {$level < $stack_levels} {incr level} {
  set y [expr {($level * 2 - ($stack_levels - 1)) * $stack_pitch / 2}]
  set y1 [expr {$y - $cut_half}]
  set y2 [expr {$y + $cut_half}]
  odb::dbBox_create $via56 [$tech findLayer V5] [dbu -0.012] $y1 [dbu 0.012] $y2
  odb::dbBox_create $via56 [$tech findLayer M6] -$pad_half $y1 $pad_half $y2
  odb::dbBox_create $via67 [$tech findLayer M6] -$pad_half $y1 $pad_half $y2
  odb::dbBox_create $via67 [$tech findLayer V6] -$cut_half $y1 $cut_half $y2
  odb::dbBox_create $via78 [$tech findLayer V7] -$cut_half $y1 $cut_half $y2
}

# crossings of slice straps and M8 straps of one net
set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDY] == [dbu 1.8]} {
        lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_cell} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M5"} {
          continue
        }
        set strap [$geometry getBox]
        $transform apply $strap
        set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        foreach m8_strap $m8_straps {
          lassign $m8_strap x1 y1 x2 y2
          if {$x < $x1 || $x > $x2 || $y1 < [$strap yMin] || $y2 > [$strap yMax]} {
            continue
          }
          foreach side {-1 1} {
            set y [expr {($y1 + $y2) / 2 + $side * $stack_part / 2}]
            foreach via [list $via56 $via67 $via78] {
              odb::dbSBox_create $swire $via $x $y STRIPE
            }
          }
          incr stacks
        }
      }
    }
  }
}
puts "slice stacks: $stacks"
