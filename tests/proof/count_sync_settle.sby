[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 24
multiclock on
timeout 300

[engines]
prove: abc pdr
cover: smtbmc

[script]
read -formal sync_cell.v
read -formal count_sync.v
read -formal count_sync_settle.sv
prep -top count_sync_settle

[files]
sync_cell.v
count_sync.v
count_sync_settle.sv
