# Boundary nets of the engines as whole nets

# Split a SPEF line into its words
# Names keep their escapes, which reading the line as a Tcl list would take off.
proc spef_words {line} {
  return [regexp -all -inline {\S+} $line]
}

# Find the hierarchy divider that a SPEF declares
proc spef_divider {path} {
  set channel [open $path]
  set divider /
  while {[gets $channel line] >= 0 && $line ne "*NAME_MAP"} {
    regexp {^\*DIVIDER (\S)} $line -> divider
  }
  close $channel
  return $divider
}

# Write a name of a SPEF with another divider in the form that this file declares, with / as its divider
proc spef_slash_name {divider name} {
  if {$divider eq "/"} {
    return $name
  }
  return [string map [list $divider /] [regsub -all {(^|[^\\])/} $name {\1\\/}]]
}

# Read a SPEF's name map into a dict of index to name
proc spef_name_map {channel} {
  set names [dict create]
  while {[gets $channel line] >= 0} {
    if {$line eq "*NAME_MAP"} break
  }
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {$line ne ""} {
      break
    }
  }
  return [list $names $line]
}

# Read the nets of a SPEF that pass a test on their connection lines
# Each net comes back as {name total conn cap res}, with its lines as written.
proc spef_nets {path test} {
  set channel [open $path]
  lassign [spef_name_map $channel] names line
  set nets {}
  set section ""
  while {1} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
      set conn {}
      set cap {}
      set res {}
      set section conn
    } elseif {$line in {*CONN *CAP *RES}} {
      set section [string tolower [string range $line 1 end]]
    } elseif {$line eq "*END"} {
      if {$section ne "" && [{*}$test $conn]} {
        lappend nets [list $net $total $conn $cap $res]
      }
      set section ""
    } elseif {$section eq "conn" && $line ne ""} {
      lappend conn $line
    } elseif {$section eq "cap" && $line ne ""} {
      lappend cap $line
    } elseif {$section eq "res" && $line ne ""} {
      lappend res $line
    }
    if {[gets $channel line] < 0} break
  }
  close $channel
  return [list $names $nets]
}

# Write every cluster net that reaches an engine pin as one net with the engine's side of that pin
# OpenSTA keeps one parasitic network a net and names it after the top-level net, so with each engine's SPEF read
# under its instance, the wire from an engine pin to the cells inside has no parasitics. This writes those nets
# whole: the cluster's wire, joined at the engine pin to the engine's wire and its cell pins. Coupling capacitance
# is written to ground, which is how OpenSTA uses it when it reads a SPEF.
proc stitch_boundary_nets {cluster_spef engine_spef engines out_path} {
  # Read the engine's port nets, keyed by port
  lassign [spef_nets $engine_spef {apply {{conn} {expr {[lsearch -glob $conn {\*P *}] >= 0}}}}] \
    engine_names engine_nets
  set port_nets [dict create]
  foreach entry $engine_nets {
    foreach line [lindex $entry 2] {
      if {[regexp {^\*P (\S+) } $line -> port]} {
        dict set port_nets $port $entry
      }
    }
  }
  puts "stitch: [dict size $port_nets] port nets in [file tail $engine_spef]"

  # Read the cluster's nets that reach an engine pin
  set channel [open $cluster_spef]
  lassign [spef_name_map $channel] cluster_names
  close $channel
  set engine_index [dict create]
  dict for {index name} $cluster_names {
    if {$name in $engines} {
      dict set engine_index $index $name
    }
  }
  if {[dict size $engine_index] != [llength $engines]} {
    error "stitch: [dict size $engine_index] of [llength $engines] engines named in $cluster_spef"
  }
  set pattern "^\\*I ([join [lmap index [dict keys $engine_index] {string map {* \\*} $index}] |]):"
  lassign [spef_nets $cluster_spef [list apply {{pattern conn} {
    expr {[lsearch -regexp $conn $pattern] >= 0}
  }} $pattern]] cluster_names boundary_nets
  puts "stitch: [llength $boundary_nets] cluster nets reach an engine pin"

  # Write every name with / as the divider
  set cluster_divider [spef_divider $cluster_spef]
  set cluster_names [dict map {index name} $cluster_names {spef_slash_name $cluster_divider $name}]
  # The engine's netlist is flat, so a / in one of its names is part of the name wherever it sits under an engine
  set engine_divider [spef_divider $engine_spef]
  set engine_names [dict map {index name} $engine_names {
    spef_slash_name $engine_divider [regsub -all {(^|[^\\])/} $name {\1\\/}]
  }]
  set divider /

  # Name a node of either SPEF in full
  proc full_node {names prefix token} {
    if {[regexp {^(\*\d+)(:(.*))?$} $token -> index - pin]} {
      if {![dict exists $names $index]} {
        error "stitch: $index is not in the name map"
      }
      set token [dict get $names $index][expr {$pin ne "" ? ":$pin" : ""}]
    }
    return $prefix$token
  }

  set out [open $out_path w]
  puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"bsd_cluster\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"stitch_spef.tcl\""
  puts $out "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER $divider\n*DELIMITER :"
  puts $out "*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set joined 0
  foreach entry $boundary_nets {
    lassign $entry net_index total conn cap res
    set net [full_node $cluster_names "" $net_index]
    set node_map [dict create]
    set conn_out {}
    set cap_out {}
    set res_out {}
    set serial 0
    set engine_pins {}

    # Keep the cluster's pins, and turn each engine pin into a junction node
    foreach line $conn {
      if {[regexp {^\*I (\*\d+):(\S+) } $line -> index pin] && [dict exists $engine_index $index]} {
        incr serial
        set junction "$net:[expr {900000000 + $serial}]"
        dict set node_map "$index:$pin" $junction
        lappend engine_pins [list [dict get $engine_index $index] $pin $junction $serial]
        continue
      }
      regexp {^\*[IP] (\S+) (.*)$} $line -> node rest
      set name [full_node $cluster_names "" $node]
      dict set node_map $node $name
      lappend conn_out "[string range $line 0 2]$name $rest"
    }

    # Name the cluster's nodes, and put coupling capacitance to ground on this net's own node
    set map_cluster [list apply {{names net_index node_map token} {
      if {[dict exists $node_map $token]} {
        return [dict get $node_map $token]
      }
      if {[string first "$net_index:" $token] == 0} {
        return [string map [list $net_index [dict get $names $net_index]] $token]
      }
      return ""
    }} $cluster_names $net_index $node_map]
    foreach line $cap {
      set words [spef_words $line]
      set own ""
      foreach token [lrange $words 1 end-1] {
        set own [{*}$map_cluster $token]
        if {$own ne ""} break
      }
      if {$own eq ""} {
        error "stitch: no node of $net in its capacitance line $line"
      }
      lappend cap_out [list $own [lindex $words end]]
    }
    foreach line $res {
      lassign [spef_words $line] - from to value
      lappend res_out [list [{*}$map_cluster $from] [{*}$map_cluster $to] $value]
    }

    # Join the engine's side of each engine pin
    foreach pin_entry $engine_pins {
      lassign $pin_entry engine port junction serial
      if {![dict exists $port_nets $port]} {
        # A port without a net inside the engine drives or loads nothing there
        continue
      }
      lassign [dict get $port_nets $port] engine_net engine_total engine_conn engine_cap engine_res
      set offset [expr {10000000 * $serial}]
      set total [expr {$total + $engine_total}]
      set map_engine [list apply {{names engine_net engine port junction net offset divider token} {
        if {$token eq $port} {
          return $junction
        }
        if {[regexp "^[string map {* \\*} $engine_net]:(\\d+)\$" $token -> node]} {
          return "$net:[expr {$offset + $node}]"
        }
        if {[regexp {^(\*\d+):(\S+)$} $token -> index pin] && [dict exists $names $index]} {
          return "$engine$divider[dict get $names $index]:$pin"
        }
        return ""
      }} $engine_names $engine_net $engine $port $junction $net $offset $divider]
      set engine_own [dict create $port 1]
      foreach line $engine_conn {
        regexp {^\*[IP] (\S+) (.*)$} $line -> node rest
        dict set engine_own $node 1
        if {[string match {\*P *} $line]} continue
        lappend conn_out "*I [{*}$map_engine $node] $rest"
      }
      foreach line $engine_cap {
        set words [spef_words $line]
        set own ""
        foreach token [lrange $words 1 end-1] {
          if {[dict exists $engine_own $token] || [string first "$engine_net:" $token] == 0} {
            set own [{*}$map_engine $token]
            break
          }
        }
        if {$own eq ""} {
          error "stitch: no node of $engine/$port in its capacitance line $line"
        }
        lappend cap_out [list $own [lindex $words end]]
      }
      foreach line $engine_res {
        lassign [spef_words $line] - from to value
        lappend res_out [list [{*}$map_engine $from] [{*}$map_engine $to] $value]
      }
      incr joined
    }

    # Write the whole net
    foreach item $res_out {
      if {[lindex $item 0] eq "" || [lindex $item 1] eq ""} {
        error "stitch: a resistor of $net has an unknown node: $item"
      }
    }
    puts $out "*D_NET $net $total\n*CONN"
    foreach line $conn_out {
      puts $out $line
    }
    puts $out "*CAP"
    set count 0
    foreach item $cap_out {
      puts $out "[incr count] [lindex $item 0] [lindex $item 1]"
    }
    puts $out "*RES"
    set count 0
    foreach item $res_out {
      puts $out "[incr count] [join $item { }]"
    }
    puts $out "*END\n"
  }
  close $out
  puts "stitch: wrote [llength $boundary_nets] nets with $joined engine pins joined to $out_path"
  return $joined
}
