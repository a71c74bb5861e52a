# usage: openroad -no_init -exit flow/common/size_report.tcl with SIZE_ODB set
# prints one line of instance counts by kind for the database's top block

read_db $::env(SIZE_ODB)
set block [ord::get_db_block]

set counts [dict create macros 0 partitions 0 taps 0 fill 0 decap 0 logic 0 flops 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq "crb_chan"} {
      dict incr counts partitions
    } else {
      dict incr counts macros
    }
  } elseif {[string match "TAPCELL*" $name]} {
    dict incr counts taps
  } elseif {[string match "FILLER*" $name]} {
    dict incr counts fill
  } elseif {[string match "DECAP*" $name]} {
    dict incr counts decap
  } else {
    dict incr counts logic
    if {[$master isSequential]} {
      dict incr counts flops
    }
  }
}

# a missing class would read as zero, so every instance must have been counted once
set total [llength [$block getInsts]]
set counted [expr {[dict get $counts macros] + [dict get $counts partitions] + [dict get $counts taps] \
  + [dict get $counts fill] + [dict get $counts decap] + [dict get $counts logic]}]
if {$counted != $total} {
  utl::error FLW 170 "counted $counted of $total instances"
}

puts "size [$block getName] [file tail $::env(SIZE_ODB)]: instances $total, [join [lmap {key value} $counts {list $key $value}] {, }]"
