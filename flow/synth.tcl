yosys -import
source flow/settings.tcl

# SOURCES
set text [read [open $design_json]]
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set sources [lmap {- file} [regexp -all -inline {"([^"]+)"} $listed] {set file}]

# LIBERTY
# Yosys and ABC read plain text, so the gzipped views are unpacked under the build folder.
file mkdir $build/lib
set libs {}
foreach flavour $synth_flavours {
    set unpacked {}
    foreach lib [kit_libs $flavour SS] {
        set plain $build/lib/[file rootname [file tail $lib]]
        if {[file extension $lib] ne ".gz"} { set plain $build/lib/[file tail $lib] }
        if {![file exists $plain]} { exec gzip -dcf $lib > $plain }
        lappend unpacked $plain
    }
    dict set libs $flavour $unpacked
}
set all_libs [concat {*}[dict values $libs]]
set flop_lib [lsearch -inline [dict get $libs [lindex $synth_flavours 0]] *SEQ*]
set dont_use [concat {*}[lmap pattern $synth_dont_use {list -dont_use $pattern}]]

foreach lib [concat $all_libs $macro_libs] { read_liberty -lib -overwrite $lib }

# ELABORATION
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top $top

# Units stay whole until mapped, so that their cells can be counted. Slang names each elaborated module after its
# instance path, which sets them apart from the kit's cells.
set units [tee -q -s result.string select -list-mod $top/c:* %M]
foreach unit [split [string trim $units] "\n"] {
    if {[string first $ $unit] >= 0} { setattr -mod -set keep_hierarchy 1 $unit }
}

synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
# The kit's adder map is left out, because FAx1 and HAxp5 are slow at the slow corner. ABC builds the adders for delay.
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge
set constraints $build/synth.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.898"
close $out
abc -D $synth_clock_ps -constr $constraints {*}[concat {*}[lmap lib $all_libs {list -liberty $lib}]] {*}$dont_use
setundef -zero
opt_clean -purge

# UNIT SIZES
tee -q -o $reports/synth_units_stat.txt stat {*}[concat {*}[lmap lib [concat $all_libs $macro_libs] {list -liberty $lib}]]
set stat [read [open $reports/synth_units_stat.txt]]
regexp {=== design hierarchy ===.*?\|\s*\n(.*?)\n\s*\n} $stat -> hierarchy
set out [open $reports/synth_units.txt w]
puts $out [format "%-24s %-16s %10s %12s" unit instance cells area_um2]
foreach {- cells area module} [regexp -all -inline -line {^\s+(\d+)\s+(\S+)\s+(\S+)$} $hierarchy] {
    lassign [split $module $] unit path
    puts $out [format "%-24s %-16s %10d %12.1f" $unit [lindex [split $path .] end] $cells $area]
}
close $out

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $all_libs $macro_libs] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# THRESHOLD SHARE
set stat [read [open $reports/synth_stat.txt]]
regexp {=== \S+ ===(.*?)Chip area} $stat -> stat
set total 0
set slvt 0
foreach {- count cell} [regexp -all -inline {\n\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)} $stat] {
    incr total $count
    if {[string match *_SL $cell]} { incr slvt $count }
}
set out [open $reports/synth_vt.txt w]
puts $out [format "cells %d slvt %d share %.3f limit %.2f" $total $slvt [expr {double($slvt) / max($total, 1)}] $slvt_share_max]
close $out
