# Clock tree with its most loaded leaf buffer shrunk to the weakest

# Find the leaf buffer that drives the most clock pins
set leaf ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        if {$loads > $most} {
            set most $loads
            set leaf $inst
        }
    }
}
if {$leaf eq ""} { error "case: no clock leaf buffer found" }

# Swap it for a BUFx2, which slows every clock pin that it drives
puts "case: [$leaf getName] with $most loads shrunk to BUFx2"
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
