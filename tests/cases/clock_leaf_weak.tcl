# Clock tree with its strongest leaf buffer shrunk to the weakest

# Swap the first clock-tree BUFx12f for a BUFx2, which slows every pin that it drives
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
        puts "case: [$inst getName] shrunk to BUFx2"
        $inst swapMaster $weak
        break
    }
}
