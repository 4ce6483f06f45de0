# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan

set block [ord::get_db_block]
set halo [lindex $MACRO_PLACE_HALO 0]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground

# Cut the rows at the macro keep-outs and place the taps
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $MIN_ROW_WIDTH
global_connect

# Build met1 rails and met4 straps, the straps being the block's supply pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH \
  -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET
add_pdn_connect -grid core -layers [list met1 $PDN_STRAP_LAYER]
pdngen

# The SRAM rings lie inside an obstruction that no wire of met4 or below may
# enter, so only the chip's met5 grid can reach them. Make each ring side on
# met4 a supply pin of the block, over a wire of its net.
set strap_layer [[ord::get_db_tech] findLayer $PDN_STRAP_LAYER]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    set bterm [$block findBTerm [$net getName]]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $PDN_STRAP_LAYER} {
          continue
        }
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        set x0 [expr {$x0 + [$box xMin]}]
        set x1 [expr {$x1 + [$box xMin]}]
        set y0 [expr {$y0 + [$box yMin]}]
        set y1 [expr {$y1 + [$box yMin]}]
        odb::dbSBox_create $wire $strap_layer $x0 $y0 $x1 $y1 STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $strap_layer $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
      }
    }
  }
}

check_supplies
write_stage grid
