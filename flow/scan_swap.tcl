# ============================================================================
# scan_swap.tcl : plain flops to SDFH/SDFL scan flops
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# DFFHQNxN has its scan twin in SDFHxN and DFFLQNxN in SDFLxN, with the same
# QN output. SE is driven by scan_en. The chains are stitched after placement,
# and until then each SI is tied to its own flop's QN, so no input floats and
# shift only holds each flop at its inverted value.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no net scan_en to drive the scan enables"
}

proc keep {name} {
  foreach pattern $::env(SCAN_KEEP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge size vt]} continue
  if {[keep [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  # The scan flop has two more pins, so it replaces the flop under its name
  set name   [$inst getName]
  set nets   [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  set output [dict get $nets QN]
  [$inst findITerm SI] connect [expr {$output ne "NULL" ? $output : $scan_en}]
  incr swapped
}

# Every flop left must be a scan flop or listed as kept
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name] || [keep [$inst getName]]} continue
  puts "Plain flop left: [$inst getName] ($name)"
  incr plain
}
puts "Scan swap: $swapped flops swapped, $kept kept by name, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db $::env(STAGE_OUT)
