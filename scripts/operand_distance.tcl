# Bank to data operand register distances of the 24 read ports, on a placed DEF

source flow/settings.tcl
source flow/netlist.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bank_reach 15.0
set flop_reach 50.0

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# entry and operand flops of each bank, by name
# An operand register is named by lane and bit, or by one index of 16 bits a lane.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(?:^|\.)u_bank(\d+)\..*entry_q\[} $name -> tap]} {
        dict lappend entries $tap $inst
    } elseif {[regexp {(?:^|\.)u_bank(\d+)\.operand_q\[(\d+)\](\[\d+\])?} $name -> tap index bit]} {
        set lane [expr {$bit eq "" ? $index / 16 : $index}]
        dict lappend operands $tap,$lane $inst
    }
}
if {![info exists entries] || ![info exists operands]} { error "no window bank registers found" }

puts [format "%-16s %8s %8s  %s" "read port" bank_um flop_um verdict]
set misses 0
foreach tap [lsort -integer [dict keys $entries]] {
    set bank [dict get $entries $tap]
    set xs [lmap inst $bank { lindex [center $inst] 0 }]
    set ys [lmap inst $bank { lindex [center $inst] 1 }]
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] x0 x1 y0 y1
    for {set lane 0} {$lane < 4} {incr lane} {
        if {![dict exists $operands $tap,$lane]} { error "read port $tap.$lane has no operand register" }
        set to_bank 0.0
        set to_flop 0.0
        foreach operand [dict get $operands $tap,$lane] {
            lassign [center $operand] x y
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            set to_bank [expr {max($to_bank, $dx + $dy)}]
            set sources [lmap source [registers_behind $operand] { expr {$source in $bank ? $source : [continue]} }]
            if {![llength $sources]} { error "[$operand getName] is fed by no entry of bank $tap" }
            foreach source $sources { set to_flop [expr {max($to_flop, [distance [center $source] [center $operand]])}] }
        }
        set ok [expr {$to_bank <= $bank_reach && $to_flop <= $flop_reach}]
        if {!$ok} { incr misses }
        puts [format "%-16s %8.1f %8.1f  %s" "bank $tap lane $lane" $to_bank $to_flop [expr {$ok ? "ok" : "MISS"}]]
    }
}
puts "operand_distance: $misses read ports beyond $bank_reach um of their bank or $flop_reach um of a bank flop (Manhattan, cell centres)"
if {$misses} { exit 1 }
