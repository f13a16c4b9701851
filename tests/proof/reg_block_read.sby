[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 16
timeout 300

[engines]
prove: abc pdr
cover: smtbmc

[script]
read -formal sync_cell.v
prove: read -formal reg_block.v
cover: read -formal -DFROM_RESET reg_block.v
prep -top reg_block

[files]
sync_cell.v
reg_block.v
reg_block_read.vh
