#!/bin/bash
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
cases="${LAYOUT_CASES:-$root/build/layoutchk}"
cores="${NUM_CORES:-4}"
mkdir -p "$cases"
cases="$(cd "$cases" && pwd)"

# A file is written again only when its contents change; it returns 1 when it was.
keep_if_same() {
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; return 1; fi
}

# PINS
# As on the block: clk and reset on the west edge just below half height, the other ports spread over the rest of
# the west edge, all on M4 tracks, so that none sits on the notch's edges.
cat > "$cases/pins.tcl.new" <<'EOF'
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
proc on_track {y} { return [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}] }
proc west {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y]] -pin_size {0.084 0.024} -force_to_die_boundary
}
west reset [expr {$height / 2 - 1}]
west clk [expr {$height / 2 - 0.5}]
set names [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[$bterm getName] in {clk reset} ? [continue] : [$bterm getName]}
}]]
set slots {}
for {set y 1.0} {$y < $height - 1.0} {set y [expr {$y + 0.192}]} {
  if {abs($y - ($height / 2 - 0.75)) > 0.75} { lappend slots $y }
}
if {[llength $slots] < [llength $names]} { error "[llength $names] pins do not fit on the west edge" }
foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] { west $name $slot }
EOF
keep_if_same "$cases/pins.tcl" || true

# CONFIGURATION
# The flow's gcd example, its config.mk copied and given the block's L outline (15.12 um high, as a multiple of
# 1.08 um must be) and supply grid, and leaf clusters of 8 flops so that the tree has buffers above its leaves.
# The "trunk" case also takes the block's clock layer hook and its trunk drawing before detailed routing; the
# "stock" case keeps the platform's clock layers and lets the router draw the trunks. The "eco" case is the trunk
# case in the block's LVT and SLVT cells, which the ECO stage names, and without the adder cells, as on the block
# (repair_design did not end on a net driven by an FAx1's SN). It is built only where LAYOUT_VARIANTS lists it.
# The flow does not follow changes to its configuration, so a case whose copy changes is rebuilt from scratch.
# The checksum of the hooks and pins that the cases use goes into the copy for the same reason.
hooks=$(cat "$root/flow/floorplan.tcl" "$root/flow/pdn.tcl" "$root/flow/pre_grt.tcl" "$root/flow/trunk_wires.tcl" \
  "$root/scripts/clock_layers.tcl" "$cases/pins.tcl" |
  md5sum | cut -d' ' -f1)
write_config() {
  local variant=$1
  mkdir -p "$cases/$variant"
  local config="$cases/$variant/config.mk"
  cp "$flow_home/designs/asap7/gcd/config.mk" "$config.new"
  cat >> "$config.new" <<EOF

# hooks and pins $hooks
export CORE_UTILIZATION =
export OFE_HEIGHT = 15.12
export OFE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $root/flow/floorplan.tcl
export FOOTPRINT_TCL = $cases/pins.tcl
export PDN_TCL = $root/flow/pdn.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 6
EOF
  if [ "$variant" != stock ]; then
    cat >> "$config.new" <<EOF
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $root/flow/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $root/flow/trunk_wires.tcl
EOF
  fi
  if [ "$variant" = eco ]; then
    printf 'export ASAP7_USE_VT = LVT SLVT\nexport ADDER_MAP_FILE =\n' >> "$config.new"
  fi
  if ! keep_if_same "$config"; then
    rm -rf "$cases/$variant/logs" "$cases/$variant/objects" "$cases/$variant/reports" "$cases/$variant/results"
  fi
}

# FLOW
# The runs stop after routing: the flow's final report step deletes routing obstructions and stops on the
# system-reserved ones that OpenROAD puts in the notch (ODB-1111).
for variant in ${LAYOUT_VARIANTS:-trunk stock}; do
  write_config $variant
  start=$(date +%s)
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$cases/$variant/config.mk" \
    WORK_HOME="$cases/$variant" NUM_CORES="$cores" route > "$cases/$variant/flow.log" 2>&1 || {
    echo "build_layout_cases: the $variant flow failed, see $cases/$variant/flow.log" >&2
    tail -20 "$cases/$variant/flow.log" >&2
    exit 1
  }
  echo "build_layout_cases: $variant routed in $(( $(date +%s) - start )) s:" \
    "$cases/$variant/results/asap7/gcd/base/5_route.odb"
done
