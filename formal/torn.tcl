# the flops of a named selection become torn_dff cells, enabled by the named wire
lassign $argv selection wire
yosys tee -q -o torn_$selection.txt select -list @$selection
set handle [open torn_$selection.txt r]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  set cell [lindex [split $name "/"] end]
  yosys chtype -set torn_dff $cell
  yosys connect -port $cell TORN $wire
}
puts "torn: [llength $names] flops behind $wire"
