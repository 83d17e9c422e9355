# Spare flop with a floating clock pin

# Move one spare flop's clock pin from its tie net to a net without a driver
# The database refuses to rewire a cell marked not to be touched, so the mark
# is cleared first, as a metal-only fix clears it.
set block [ord::get_db_block]
set flop [$block findInst spare_lane0_lock_sdfxtp_4_0]
$flop setDoNotTouch 0
[[$flop findITerm CLK] getNet] setDoNotTouch 0
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block spare_floating_clock]
puts "clock_spare_floating: [$flop getName]/CLK on a net without a driver"
