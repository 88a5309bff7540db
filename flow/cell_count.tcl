# Cells by unit from the hierarchical synthesis report, beside the flat netlist's total
# usage: tclsh flow/cell_count.tcl HIER_STAT FLAT_STAT OUT

lassign $argv hier_stat flat_stat out

set module ""
set file [open $hier_stat]
while {[gets $file line] >= 0} {
  if {[string match "=== design hierarchy ===*" $line]} break
  if {[regexp {^=== (\S+) ===} $line -> module]} {
    set unit top
    regexp {\$host_lookup\.([^.]+)} $module -> unit
    if {![info exists cells($unit)]} {
      set cells($unit) 0
      set flops($unit) 0
      set areas($unit) 0.0
    }
    continue
  }
  if {$module eq ""} continue
  if {[regexp {^\s+(\d+)\s+([\d.eE+]+)\s+cells$} $line -> count area]} {
    incr cells($unit) $count
    set areas($unit) [expr {$areas($unit) + $area}]
  } elseif {[regexp {^\s+(\d+)\s+[\d.eE+]+\s+(DFF|SDF)\S+$} $line -> count]} {
    incr flops($unit) $count
  }
}
close $file

set flat ""
set file [open $flat_stat]
while {[gets $file line] >= 0} {
  regexp {^\s+(\d+)\s+([\d.eE+]+)\s+cells$} $line -> flat flat_area
}
close $file
if {$flat eq "" || ![array size cells]} { error "no cell counts in $hier_stat or $flat_stat" }

set report [open $out w]
puts $report [format "%-24s %8s %8s %10s" unit cells flops "area um2"]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort -dictionary [array names cells]] {
  puts $report [format "%-24s %8d %8d %10.1f" $unit $cells($unit) $flops($unit) $areas($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set total_area [expr {$total_area + $areas($unit)}]
}
puts $report [format "%-24s %8d %8d %10.1f" "total, hierarchical" $total_cells $total_flops $total_area]
puts $report [format "%-24s %8d %8s %10.1f" "total, flat netlist" $flat "" $flat_area]
close $report
