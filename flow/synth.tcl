# Synthesis

yosys -import

set top $::env(DESIGN)
set output $::env(SYNTH_OUTPUT)
set units_only [expr {[info exists ::env(SYNTH_UNITS_ONLY)] && $::env(SYNTH_UNITS_ONLY)}]

# Read cell libraries as black boxes
foreach lib $::env(SLOW_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
# BATCH comes from the RTL's default. A trial size can be given in the environment.
set overrides {}
if { [info exists ::env(BATCH)] && $::env(BATCH) ne "" } {
  lappend overrides -G BATCH=$::env(BATCH)
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy \
  --top $top {*}$overrides {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The heap level copies its select on purpose (topk_heap_select), one copy for each
# slice of the entry. The copies are equal logic, which ABC would merge into one
# net of the old fanout, so each stays a module of its own until mapping is done.
setattr -mod -set keep_hierarchy 1 topk_heap_select topk_heap_select\$*

# Map arrays to word-wide flip-flops before the generic passes, without merging
# neighbouring words into wide ports, so that each flip-flop keeps its RTL name
# (array[word][bit]) and sign-off can pair it with the RTL's register.
yosys proc
memory -nowiden

# Registers that the RTL copies on purpose carry (* keep *), and would otherwise be
# merged into one: keep the flip-flops that drive them.
setattr -set keep 1 a:keep %ci1 t:\$dff %i

# State machines keep the RTL's encoding (-nofsm), which the RTL comparison needs.
# Keep the top-level units apart for the area breakdown
if { $units_only } {
  foreach unit $::env(UNITS) {
    setattr -mod -set keep_hierarchy 1 $unit "${unit}\$*"
  }
  synth -top $top -noabc -nofsm -run :fine
  flatten
} else {
  synth -top $top -flatten -noabc -nofsm -run :fine
}

# Map carries to Kogge-Stone lookahead
synth -top $top -noabc -nofsm -run fine: \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Drop what the netlist can't carry
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flip-flops to the scan-ready cell
# Larger flops are barred, so the scan swap finds one master to replace. DFFHQx4
# has no scan twin. The test access port keeps its reset and falling-edge flops.
set flop_dont_use {}
foreach pattern $::env(FLOP_DONT_USE) {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$flop_dont_use
opt
setundef -zero

# Map logic for delay over three threshold voltages
# The kit's full-adder map is left out, since its FAx1 chains are slow at this size.
set lib_args {}
foreach lib $::env(SLOW_LIBS) {
  if { ![string match *fakeregfile* $lib] } {
    lappend lib_args -liberty $lib
  }
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
set constraints [file rootname $output].abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD)"
close $channel
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD)

# Flatten the kept select copies, now that no pass can merge them
setattr -mod -unset keep_hierarchy topk_heap_select topk_heap_select\$*
flatten
hierarchy -top $top

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER_CELL)

# Report and write
tee -o [file rootname $output].check.txt check
set stat_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o [file rootname $output].stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $output
