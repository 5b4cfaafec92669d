# Hold buffers added to a placed level

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Add 8000 buffers under hold repair's names, half of them inside a module
for {set index 1} {$index <= 8000} {incr index} {
  set name [expr {$index % 2 ? "hold$index" : "u_control/hold$index"}]
  odb::dbInst_create $block $buffer $name
}

# Add names that only resemble hold repair's, which must not count
odb::dbInst_create $block $buffer holder
odb::dbInst_create $block $buffer u_control/hold_q
