read_db $::env(FAULTS_IN)

# CELL OFF ITS SUPPLY
# expect: is not on a net
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match NAND2x* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FAULTS_OUT)
