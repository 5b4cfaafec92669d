# Hold buffers added to a placed level

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Add 8000 buffers under hold repair's names, half of them inside a module
for {set index 1} {$index <= 8000} {incr index} {
  set name [expr {$index % 2 ? "hold$index" : "u_control/hold$index"}]
  odb::dbInst_create $block $buffer $name
}

# The flow's own hold stages' names, and a delay cell under another name, which must count
odb::dbInst_create $block $buffer eco_hold_1
odb::dbInst_create $block $buffer u_control/hold_fix_2
odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] delay_1

# Add names that only resemble hold repair's, which must not count
odb::dbInst_create $block $buffer holder
odb::dbInst_create $block $buffer u_control/hold_q
