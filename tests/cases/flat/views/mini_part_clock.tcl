# Clock insertion of the flat timing case's block
set mini_part_insertion 30
