# Nets and cells of release 1.1 that revision 2 connects to, by role
# A line with an expression gives the net's function in the frozen netlist, which
# scripts/eco_nets.py checks before the change (ACCESS is psel & penable & ~pready).

# APB decodes and data
early               _01653_              {reg:u_apb_reset.stage2}
early_n             _01655_              ~{reg:u_apb_reset.stage2}
word3_n             _01695_              ~equals('paddr', 2, 11, 3)
word4_or_6          _01689_              equals('paddr', 2, 11, 4) | equals('paddr', 2, 11, 6)
paddr3              net125               {paddr[3]}
paddr4_n_upper_zero _01692_              ~{paddr[4]} & equals('paddr', 5, 11, 0)
word0_or_6_early    net9405              {reg:u_apb_reset.stage2} & (equals('paddr', 2, 11, 0) | equals('paddr', 2, 11, 6))
write3              _01791_              {psel} & {penable} & ~{reg:u_apb.pready} & {pwrite} & equals('paddr', 2, 11, 3)
write4              _01811_              {psel} & {penable} & ~{reg:u_apb.pready} & {pwrite} & equals('paddr', 2, 11, 4)
clear0_n            _01792_              ~({psel} & {penable} & ~{reg:u_apb.pready} & {pwrite} & equals('paddr', 2, 11, 3) & {pwdata[0]})
pwdata2             net7475              {pwdata[2]}

# Register outputs
snapshot_taken      u_apb.snapshot_taken      {reg:u_apb.snapshot_taken}
frame_done_taken    u_apb.frame_done_taken    {reg:u_apb.frame_done_taken}
status0             u_apb.irq_status\[0\]     {reg:u_apb.irq_status[0]}
frame_count1        u_apb.frame_count\[1\]    {reg:u_apb.frame_count[1]}

# Next states that change
irq_none            _21730_              ~(({reg:u_apb.irq_status[0]} & {reg:u_apb.irq_enable[0]}) | ({reg:u_apb.irq_status[1]} & {reg:u_apb.irq_enable[1]}))
prdata2_next_old    _01719_              {reg:u_apb_reset.stage2} & (((equals('paddr', 2, 11, 1) | equals('paddr', 2, 11, 2)) & {reg:u_apb.start_pending}) | (equals('paddr', 2, 11, 5) & {reg:u_apb.lambda[2]}) | (equals('paddr', 2, 11, 6) & {reg:u_apb.frame_count[2]}))

# Cells whose pins change, and anchors for the choice of spares
pin _23096_ A1 _01690_
pin _23096_ A2 net9403
pin _23105_ A1 u_apb.frame_count\[1\]
pin _23105_ A2 _01710_
pin _23105_ B1 _01714_
pin _23105_ B2 _01653_
pin u_apb.irq$_DFF_PP0_ D _21731_
pin u_apb.prdata\[2\]$_DFF_PP0_ D _01719_
id_bit0_cell        _23096_
id_bit1_cell        _23105_
irq_register        u_apb.irq$_DFF_PP0_
prdata2_register    u_apb.prdata\[2\]$_DFF_PP0_
anchor_status       u_apb.irq_status\[0\]$_DFF_PP0_
anchor_enable       u_apb.irq_enable\[1\]$_DFFE_PP0P_
anchor_irq          u_apb.irq$_DFF_PP0_
anchor_prdata1      _23105_
anchor_prdata2      u_apb.prdata\[2\]$_DFF_PP0_
anchor_word3        _23085_
