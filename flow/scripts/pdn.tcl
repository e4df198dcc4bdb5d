# Power grid stage

source flow/scripts/common.tcl
load_stage pins

source flow/$level/pdn.tcl

# Every supply pin must be on a supply net
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins unconnected"
}

save_stage pdn
