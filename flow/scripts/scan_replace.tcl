# Scan replacement stage

source flow/scripts/common.tcl
load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en has no net"
}

# Swap every flop for the scan flop of the same edge, drive and threshold voltage
# No kit flop with a scan twin has an asynchronous reset, so D, CLK and QN carry over unchanged.
set flops {}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x\d_} $master_name]} {
    lappend flops $inst
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  lappend flops $scan_inst
  incr swapped
}
puts "flow: swapped $swapped flops for scan flops, [llength $flops] scan flops in all"

# Thread one chain from an input port through the flops to an output port
# The output port keeps its own buffer, whose input moves from the tie cell to the last flop.
proc stitch_chain {in_port out_port chain} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in_port] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_term [$block findBTerm $out_port]
  set out_net [$out_term getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan: $out_port has no driver to take over"
  }
  set input NULL
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$input ne "NULL"} {
    # Move the output buffer from the tie net to the chain
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    # Move the port itself from the tie cell to the chain
    set tie_net $out_net
    $out_term disconnect
    $out_term connect $previous
  }

  # Remove the tie cell once nothing else uses it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "flow: chain $in_port -> $out_port, [llength $chain] flops"
}

source flow/scripts/scan_rules.tcl
source flow/$level/scan_chains.tcl

# Check that every flop is a scan flop on scan_en with a driven SI
set faults 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    puts "flow: [$inst getName] is still a $master_name"
    incr faults
  }
  if {[regexp {^SDF} $master_name]} {
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      puts "flow: [$inst getName] SE is not on scan_en"
      incr faults
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      puts "flow: [$inst getName] SI is open"
      incr faults
    }
  }
}
if {$faults} {
  error "scan: $faults flops fail the scan rules"
}

global_connect
save_stage scan_replace
