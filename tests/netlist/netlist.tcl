# Structural Verilog reader for the netlist checks (tclsh)

set repository [file normalize [file join [file dirname [info script]] ../..]]

# Cell models and netlists, with the connectivity of every module
proc load_design {netlist_files} {
  global netlist cell_pins repository
  set kit /opt/orfs/flow/platforms/asap7/verilog/stdcell
  if {[info exists ::env(CELL_MODELS)]} {
    set kit $::env(CELL_MODELS)
  }
  set cell_pins {}
  read_cell_models [concat [glob $kit/asap7sc7p5t_*.v] [glob $repository/models/ram/fakeram*.sv]]
  set netlist {}
  foreach file $netlist_files {
    read_netlist $file
  }
  foreach module [dict keys $netlist] {
    build_graph $module
  }
}

# Pin directions and ranges of the kit cells and the macro models, in the global dict cell_pins (CELL PIN {direction
# range}). A port declaration runs from its direction keyword to the next semicolon, parenthesis or direction keyword.
# The kit models are RVT only, and they stand for the LVT and SLVT cells of the same name too.
proc read_cell_models {files} {
  global cell_pins
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text "" text
    foreach {all name body} [regexp -all -inline {\mmodule\s+(\w+)([^;]*;(?:[^e]|e(?!ndmodule))*)endmodule} $text] {
      regsub -all {\m(input|output|inout)\M} $body "\x01\\1" body
      foreach part [lrange [split $body "\x01"] 1 end] {
        regexp {^(\w+)([^;)]*)} $part -> direction declaration
        set range ""
        regexp {\[[^\]]*\]} $declaration range
        regsub -all {\[[^\]]*\]|\m(logic|wire|reg|signed)\M} $declaration "" declaration
        foreach pin [split $declaration ,] {
          set pin [string trim $pin]
          if {$pin eq ""} continue
          foreach threshold {R L SL} {
            dict set cell_pins [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_$threshold] $pin [list $direction $range]
          }
        }
      }
    }
  }
}

# A range such as [7:0] as a list of bit indices, most significant first
proc range_bits {range} {
  if {![regexp {\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]} $range -> msb lsb]} {
    return {}
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits $bit
  }
  return $bits
}

# Identifiers: an escaped name loses its backslash and the space that ends it
proc plain_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string range $name 1 end]
  }
  return $name
}

# The bits of a connection expression, most significant first. Constants become 1'b0 and 1'b1, and x or z bits 1'bx.
proc expression_bits {module expression} {
  global netlist
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split_concatenation [string range $expression 1 end-1]] {
      lappend bits {*}[expression_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$} $expression -> width base digits]} {
    return [constant_bits $width $base $digits]
  }
  if {[string index $expression 0] eq "\\"} {
    return [list [string range [string trim $expression] 1 end]]
  }
  if {[regexp {^(\w+)\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$} $expression -> name msb lsb]} {
    return [lmap bit [range_bits "\[$msb:$lsb\]"] {set bit "$name\[$bit\]"}]
  }
  if {[regexp {^\w+\s*\[\s*-?\d+\s*\]$} $expression]} {
    return [list [string map {" " ""} $expression]]
  }
  if {[dict exists $netlist $module range $expression]} {
    return [lmap bit [range_bits [dict get $netlist $module range $expression]] {set bit "$expression\[$bit\]"}]
  }
  return [list $expression]
}

proc split_concatenation {text} {
  set parts {}
  set part ""
  set escaped 0
  set depth 0
  foreach char [split $text ""] {
    if {$escaped} {
      append part $char
      if {[string is space $char]} {
        set escaped 0
      }
      continue
    }
    switch -- $char {
      "\\" {set escaped 1}
      "\{" {incr depth}
      "\}" {incr depth -1}
      "," {
        if {$depth == 0} {
          lappend parts $part
          set part ""
          continue
        }
      }
    }
    append part $char
  }
  lappend parts $part
  return $parts
}

proc constant_bits {width base digits} {
  set digits [string tolower [string map {_ ""} $digits]]
  set binary ""
  switch -- [string tolower $base] {
    b {set binary $digits}
    h {
      foreach digit [split $digits ""] {
        if {$digit in {x z}} {
          append binary [string repeat $digit 4]
        } else {
          append binary [format %04b [expr {"0x$digit"}]]
        }
      }
    }
    d {set binary [format %b $digits]}
  }
  if {$width eq ""} {
    set width [string length $binary]
  }
  set binary [string range [string repeat 0 $width]$binary end-[expr {$width - 1}] end]
  return [lmap bit [split $binary ""] {expr {$bit in {0 1} ? "1'b$bit" : "1'bx"}}]
}

# Reads every module of a netlist into the global dict netlist:
#   MODULE ports             port names in order
#   MODULE direction PORT    input, output or inout
#   MODULE range NAME        [msb:lsb] of a bus port or wire
#   MODULE instances         dict INSTANCE {cell CELL pins {PIN EXPRESSION} raw NAME-AS-WRITTEN}
#   MODULE assigns           list of {left right} bit pairs
proc read_netlist {file} {
  global netlist
  if {![file readable $file]} {
    error "cannot read netlist $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  set module ""
  set modules 0
  foreach statement [split_statements $text] {
    set statement [string trim $statement]
    if {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
      if {$module eq ""} {
        error "$file: endmodule outside a module"
      }
      dict set netlist $module instances $instances
      dict set netlist $module assigns $assigns
      set module ""
    }
    if {$statement eq ""} continue
    if {[regexp {^module\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> name header]} {
      if {$module ne ""} {
        error "$file: module $name starts inside module $module"
      }
      set module [plain_name $name]
      incr modules
      dict set netlist $module ports [lmap port [split $header ,] {plain_name [string trim $port]}]
      set assigns {}
      set instances {}
      continue
    }
    if {$module eq ""} {
      error "$file: statement outside a module: [string range $statement 0 200]"
    }
    if {[regexp {^(input|output|inout|wire)\s+(\[[^\]]*\])?\s*(.*)$} $statement -> kind range names]} {
      foreach net [split $names ,] {
        set net [plain_name [string trim $net]]
        if {$range ne ""} {
          dict set netlist $module range $net $range
        }
        if {$kind ne "wire"} {
          dict set netlist $module direction $net $kind
        }
      }
    } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      set left_bits [expression_bits $module $left]
      set right_bits [expression_bits $module $right]
      if {[llength $left_bits] != [llength $right_bits]} {
        error "$file: assign of unequal widths: $statement"
      }
      foreach left_bit $left_bits right_bit $right_bits {
        lappend assigns [list $left_bit $right_bit]
      }
    } elseif {[regexp {^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance connections]} {
      set pins {}
      set connection {\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)}
      foreach {all pin expression} [regexp -all -inline $connection $connections] {
        dict set pins $pin $expression
      }
      # Anything but commas between the named connections (a positional one, a stray word) is refused, not dropped.
      if {[string trim [regsub -all $connection $connections ""] " \t\n,"] ne ""} {
        error "$file: cannot parse the connections of [plain_name $instance] in module $module"
      }
      dict set instances [plain_name $instance] [dict create cell [plain_name $cell] pins $pins raw $instance]
    } else {
      error "$file: cannot parse in module $module: [string range $statement 0 200]"
    }
  }
  if {$module ne ""} {
    error "$file: module $module has no endmodule"
  }
  if {$modules == 0} {
    error "$file: no module found"
  }
}

# Statements end at a semicolon. Verilog allows one inside an escaped name, which the tools never write, so such a
# name is refused rather than handled.
proc split_statements {text} {
  if {[regexp {\\\S*;} $text name]} {
    error "escaped name with a semicolon: $name"
  }
  return [split $text ";"]
}

# Connectivity of one module, by bit, in the array graph_MODULE:
#   alias                 assigns join nets, and alias maps a net to the name that stands for the joined set
#   drivers, loads        dicts from a net to a list of {INSTANCE PIN} and {port PORT}
proc build_graph {module} {
  global netlist
  upvar #0 graph_$module graph
  array unset graph
  set alias {}
  foreach pair [dict get $netlist $module assigns] {
    lassign $pair left right
    set left [find_alias $alias $left]
    set right [find_alias $alias $right]
    if {$left ne $right} {
      dict set alias $left $right
    }
  }
  set graph(alias) $alias
  set drivers {}
  set loads {}
  foreach port [dict get $netlist $module ports] {
    if {![dict exists $netlist $module direction $port]} {
      error "$module: port $port has no direction"
    }
    set direction [dict get $netlist $module direction $port]
    foreach bit [expression_bits $module $port] {
      set net [find_alias $alias $bit]
      if {$direction eq "input"} {
        dict lappend drivers $net [list port $bit]
      } else {
        dict lappend loads $net [list port $bit]
      }
    }
  }
  dict for {instance data} [dict get $netlist $module instances] {
    set cell [dict get $data cell]
    dict for {pin expression} [dict get $data pins] {
      set bits [expression_bits $module $expression]
      lassign [cell_pin $cell $pin] direction range
      if {$direction eq ""} {
        error "$module: no model gives the direction of $cell pin $pin (instance $instance)"
      }
      if {$range ne ""} {
        set pin_bits [lmap bit [range_bits $range] {set bit "$pin\[$bit\]"}]
      } else {
        set pin_bits [list $pin]
      }
      if {[llength $pin_bits] != [llength $bits]} {
        error "$module: $instance pin $pin has [llength $bits] bits connected, $cell has [llength $pin_bits]"
      }
      foreach bit $bits pin_bit $pin_bits {
        set net [find_alias $alias $bit]
        if {$direction eq "output"} {
          dict lappend drivers $net [list $instance $pin_bit]
        } else {
          dict lappend loads $net [list $instance $pin_bit]
        }
      }
    }
  }
  set graph(drivers) $drivers
  set graph(loads) $loads
}

proc find_alias {alias net} {
  while {[dict exists $alias $net]} {
    set net [dict get $alias $net]
  }
  return $net
}

# Direction and range of a cell pin, from the netlist's own modules or the models
proc cell_pin {cell pin} {
  global netlist cell_pins
  if {[dict exists $netlist $cell direction $pin]} {
    set range [expr {[dict exists $netlist $cell range $pin] ? [dict get $netlist $cell range $pin] : ""}]
    return [list [dict get $netlist $cell direction $pin] $range]
  }
  if {[dict exists $cell_pins $cell $pin]} {
    return [dict get $cell_pins $cell $pin]
  }
  return {}
}

# The net on one pin bit of an instance, or an empty string
proc pin_net {module instance pin} {
  global netlist
  upvar #0 graph_$module graph
  set pins [dict get $netlist $module instances $instance pins]
  set base $pin
  set index ""
  regexp {^(\w+)\[(\d+)\]$} $pin -> base index
  if {![dict exists $pins $base]} {
    return ""
  }
  set bits [expression_bits $module [dict get $pins $base]]
  if {$index ne ""} {
    set positions [range_bits [lindex [cell_pin [cell_of $module $instance] $base] 1]]
    set bits [lindex $bits [lsearch -exact $positions $index]]
  }
  if {[llength $bits] != 1} {
    return ""
  }
  return [find_alias $graph(alias) [lindex $bits 0]]
}

proc cell_of {module instance} {
  global netlist
  return [dict get $netlist $module instances $instance cell]
}

# An instance name as a SystemVerilog hierarchical name part: an escaped name keeps its backslash and ends in a space
proc sv_name {instance} {
  if {[regexp {^[A-Za-z_][\w$]*$} $instance]} {
    return $instance
  }
  return "\\$instance "
}

# A SystemVerilog function that returns one value for each index from 0, for a testbench to include
proc write_case_function {channel type name values default} {
  puts $channel "\nfunction automatic $type $name\(int index\);"
  puts $channel "  case (index)"
  set index 0
  foreach value $values {
    puts $channel "    $index: return $value;"
    incr index
  }
  puts $channel "    default: return $default;"
  puts $channel "  endcase"
  puts $channel "endfunction"
}

# Declarations of a module's ports with every input at 0, and the module as dut, for a testbench to include
proc write_ports {module file} {
  global netlist
  set channel [open $file w]
  foreach port [dict get $netlist $module ports] {
    set range [expr {[dict exists $netlist $module range $port] ? [dict get $netlist $module range $port] : ""}]
    if {[dict get $netlist $module direction $port] eq "input"} {
      puts $channel "logic $range $port = '0;"
    } else {
      puts $channel "wire $range $port;"
    }
  }
  puts $channel "$module dut (.*);"
  close $channel
}

# Netlist text with one pin of one instance connected to another expression, for the bad inputs in tests/cases
proc rewrite_pin {text instance pin expression} {
  global netlist
  set raw $instance
  dict for {module data} $netlist {
    if {[dict exists $data instances $instance]} {
      set raw [dict get $data instances $instance raw]
    }
  }
  set at 0
  while {[set at [string first $raw $text $at]] >= 0} {
    set after [expr {$at + [string length $raw]}]
    if {[string is space [string index $text $at-1]] && [regexp {^\s*\(} [string range $text $after $after+20]]} break
    set at $after
  }
  if {$at < 0} {
    error "instance $instance not found"
  }
  set end [string first ";" $text $at]
  set statement [string range $text $at $end]
  set pattern "\\.$pin\\s*\\((?:\[^()\\\\\]|\\\\\\S+\\s)*\\)"
  set replacement [string map {\\ \\\\ & \\&} ".$pin\($expression\)"]
  if {![regsub $pattern $statement $replacement statement]} {
    error "$instance has no pin $pin"
  }
  return [string replace $text $at $end $statement]
}

# Module of an instance path below the top
proc module_of {top path} {
  set module $top
  foreach instance $path {
    set module [cell_of $module $instance]
  }
  return $module
}

# The chain elements that one net reaches through buffers and inverters. Every other load is functional.
proc chain_loads {module net} {
  global netlist
  upvar #0 graph_$module graph
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {![dict exists $graph(loads) $net]} continue
    foreach load [dict get $graph(loads) $net] {
      lassign $load instance pin
      if {$instance eq "port"} {
        if {[string match {scan_out\[*\]} $pin]} {
          lappend found [list port $pin $inverted]
        }
        continue
      }
      set cell [cell_of $module $instance]
      set next ""
      if {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        set next [list [pin_net $module $instance Y] $inverted]
      } elseif {[string match INV* $cell] && $pin eq "A"} {
        set next [list [pin_net $module $instance Y] [expr {!$inverted}]]
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        lappend found [list flop $instance $inverted]
      } elseif {[regexp {^D[HL]L} $cell] && $pin eq "D"} {
        lappend found [list latch $instance $inverted]
      } elseif {[dict exists $netlist $cell] && [string match {scan_in\[*\]} $pin]} {
        lappend found [list block $instance $inverted $pin]
      }
      if {$next ne "" && [lindex $next 0] ne "" && ![dict exists $seen [lindex $next 0]]} {
        dict set seen [lindex $next 0] 1
        lappend queue $next
      }
    }
  }
  return $found
}

# One chain of a module, traced from scan_in to scan_out through SI and QN: a dict with
#   flops      paths from the module, in shift order
#   polarity   for each flop, 1 where it holds the inverse of the bit that entered at scan_in
#   latches    lockup latches as {PATH FLOPS-BEFORE-IT}
#   inverts    1 where scan_out gives the inverse of scan_in
#   blocks     {INSTANCE CHAIN FLOPS} for each block segment
#   error      why the chain is broken, or empty
proc trace_chain {module chain} {
  global netlist chain_result
  if {[info exists chain_result($module,$chain)]} {
    return $chain_result($module,$chain)
  }
  upvar #0 graph_$module graph
  set result [dict create flops {} polarity {} latches {} inverts 0 blocks {} error ""]
  set net [find_alias $graph(alias) "scan_in\[$chain\]"]
  set visited {}
  while 1 {
    set found [chain_loads $module $net]
    if {[llength $found] == 0} {
      set loads [expr {[dict exists $graph(loads) $net] ? [lrange [dict get $graph(loads) $net] 0 3] : {}}]
      dict set result error "net $net after [llength [dict get $result flops]] flops reaches no scan flop, lockup latch\
        or scan_out (loads: [expr {[llength $loads] ? [join [lmap load $loads {join $load /}] {, }] : {none}}])"
      break
    }
    if {[llength $found] > 1} {
      dict set result error "net $net branches to [join [lmap item $found {lrange $item 0 1}] {, }]"
      break
    }
    lassign [lindex $found 0] kind instance inverted pin
    dict set result inverts [expr {[dict get $result inverts] ^ $inverted}]
    if {$kind eq "port"} {
      if {$instance ne "scan_out\[$chain\]"} {
        dict set result error "ends at $instance"
      }
      break
    }
    if {[dict exists $visited $instance]} {
      dict set result error "returns to $instance, a loop"
      break
    }
    dict set visited $instance 1
    switch -- $kind {
      flop {
        dict lappend result flops $instance
        dict lappend result polarity [dict get $result inverts]
        dict set result inverts [expr {![dict get $result inverts]}]
        set net [pin_net $module $instance QN]
      }
      latch {
        dict lappend result latches [list $instance [llength [dict get $result flops]]]
        set net [pin_net $module $instance Q]
      }
      block {
        regexp {\[(\d+)\]} $pin -> inner
        set cell [cell_of $module $instance]
        set segment [trace_chain $cell $inner]
        if {[dict get $segment error] ne ""} {
          dict set result error "enters $instance chain $inner, which is broken"
          break
        }
        set before [llength [dict get $result flops]]
        foreach {latch position} [concat {*}[dict get $segment latches]] {
          dict lappend result latches [list "$instance/$latch" [expr {$before + $position}]]
        }
        foreach flop [dict get $segment flops] polarity [dict get $segment polarity] {
          dict lappend result flops "$instance/$flop"
          dict lappend result polarity [expr {[dict get $result inverts] ^ $polarity}]
        }
        dict set result inverts [expr {[dict get $result inverts] ^ [dict get $segment inverts]}]
        dict lappend result blocks [list $instance $inner [llength [dict get $segment flops]]]
        set net [pin_net $module $instance "scan_out\[$inner\]"]
      }
    }
    if {$net eq ""} {
      dict set result error "$instance has no output net"
      break
    }
  }
  set chain_result($module,$chain) $result
  return $result
}

# Instances of a module and of the blocks in it whose cell matches a pattern, as paths
proc instances_of {module pattern} {
  global netlist
  set found {}
  dict for {instance data} [dict get $netlist $module instances] {
    set cell [dict get $data cell]
    if {[string match $pattern $cell]} {
      lappend found $instance
    } elseif {[dict exists $netlist $cell]} {
      foreach inner [instances_of $cell $pattern] {
        lappend found "$instance/$inner"
      }
    }
  }
  return $found
}

# Flops without scan, by cell
proc plain_flops {module} {
  global netlist
  set cells {}
  dict for {instance data} [dict get $netlist $module instances] {
    set cell [dict get $data cell]
    if {[string match DFF* $cell]} {
      dict incr cells $cell
    } elseif {[dict exists $netlist $cell]} {
      dict for {inner count} [plain_flops $cell] {
        dict incr cells $inner $count
      }
    }
  }
  return $cells
}

# Walks back from one output through combinational cells, latches and blocks, and stops at flops, clock gates, macros
# and the top's inputs. Returns the flops and the macros that it reached.
proc output_cone {top port} {
  return [fanin_cone $top [lmap bit [expression_bits $top $port] {list {} $bit}]]
}

# The same walk from a list of {PATH NET} starting points, where PATH is the list of instances from the top down to
# the module that holds NET
proc fanin_cone {top stack} {
  global netlist
  set flops {}
  set macros {}
  set seen {}
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item path net
    if {[dict exists $seen $path $net]} continue
    dict set seen $path $net 1
    set module [module_of $top $path]
    upvar #0 graph_$module graph
    set net [find_alias $graph(alias) $net]
    if {![dict exists $graph(drivers) $net]} continue
    foreach driver [dict get $graph(drivers) $net] {
      lassign $driver instance pin
      if {$instance eq "port"} {
        if {[llength $path]} {
          set outer [lrange $path 0 end-1]
          set net [pin_net [module_of $top $outer] [lindex $path end] $pin]
          if {$net ne ""} {
            lappend stack [list $outer $net]
          }
        }
        continue
      }
      set cell [cell_of $module $instance]
      set name [join [concat $path [list $instance]] /]
      if {[dict exists $netlist $cell]} {
        lappend stack [list [concat $path [list $instance]] $pin]
      } elseif {[regexp {^(SDF|DFF)} $cell]} {
        lappend flops $name
      } elseif {[string match ICG* $cell]} {
        continue
      } elseif {[regexp {^D[HL]L} $cell]} {
        lappend stack [list $path [pin_net $module $instance D]]
      } elseif {[string match fakeram* $cell]} {
        lappend macros $name
      } else {
        dict for {input expression} [dict get $netlist $module instances $instance pins] {
          if {[lindex [cell_pin $cell $input] 0] eq "input"} {
            foreach bit [expression_bits $module $expression] {
              lappend stack [list $path $bit]
            }
          }
        }
      }
    }
  }
  return [list [lsort -unique $flops] [lsort -unique $macros]]
}

# The flops in the fan-in of some starting points whose own D pin has a macro in its fan-in, as {FLOP MACRO} pairs.
# Behind a BIST pass bit this is the fail flag of exactly one macro wrapper.
proc macro_results {top items} {
  set found {}
  foreach flop [lindex [fanin_cone $top $items] 0] {
    set parts [split $flop /]
    set path [lrange $parts 0 end-1]
    set net [pin_net [module_of $top $path] [lindex $parts end] D]
    if {$net eq ""} continue
    foreach macro [lindex [fanin_cone $top [list [list $path $net]]] 1] {
      lappend found [list $flop $macro]
    }
  }
  return $found
}

# Top input ports behind one net of a clock tree, walked back through buffers, inverters, the gates of the test clock
# mux and blocks, and through clock gates by their CLK pin only
proc clock_sources {top path net} {
  global netlist clock_source_cache
  set module [module_of $top $path]
  upvar #0 graph_$module graph
  set net [find_alias $graph(alias) $net]
  set key [join [concat [list $top] $path [list $net]] /]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set clock_source_cache($key) {}
  set sources {}
  if {[dict exists $graph(drivers) $net]} {
    foreach driver [dict get $graph(drivers) $net] {
      lassign $driver instance pin
      if {$instance eq "port"} {
        if {[llength $path] == 0} {
          lappend sources $pin
        } else {
          set outer [lrange $path 0 end-1]
          set outer_net [pin_net [module_of $top $outer] [lindex $path end] $pin]
          if {$outer_net ne ""} {
            lappend sources {*}[clock_sources $top $outer $outer_net]
          }
        }
        continue
      }
      set cell [cell_of $module $instance]
      if {[dict exists $netlist $cell]} {
        lappend sources {*}[clock_sources $top [concat $path [list $instance]] $pin]
      } elseif {[string match ICG* $cell]} {
        lappend sources {*}[clock_sources $top $path [pin_net $module $instance CLK]]
      } elseif {[regexp {^(SDF|DFF|D[HL]L|fakeram)} $cell]} {
        lappend sources "[join [concat $path [list $instance]] /] (a register)"
      } else {
        dict for {input expression} [dict get $netlist $module instances $instance pins] {
          if {[lindex [cell_pin $cell $input] 0] ne "input"} continue
          foreach bit [expression_bits $module $expression] {
            if {[string match 1'b* $bit]} continue
            lappend sources {*}[clock_sources $top $path $bit]
          }
        }
      }
    }
  }
  set clock_source_cache($key) [lsort -unique $sources]
  return $clock_source_cache($key)
}

# The clock ports behind the clock pin of a flop or latch given by its path
proc register_clock {top register} {
  set parts [split $register /]
  set path [lrange $parts 0 end-1]
  set net [pin_net [module_of $top $path] [lindex $parts end] CLK]
  if {$net eq ""} {
    return {}
  }
  return [clock_sources $top $path $net]
}
