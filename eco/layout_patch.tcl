# The change as a difference on the base's final netlist. The base keeps every
# next-state net, and one term is ORed into each changed register's input and
# into the interrupt. Base nets are named as in the base's final netlist, whose
# DEF the stage checks by its SHA-256 before it starts.
#
# base nets that the change reads
#   net4003    presetn released (the inverse of the APB domain's reset)
#   net4004    APB domain reset
#   net230     power-on
#   _013932_   COMMIT_PENDING (commit request against the synchronized acknowledge)
#   net3240    apb_pstrb[0] behind its port buffer
#   net3261    apb_pwdata[6] behind its port buffer
#   net3258    apb_pwdata[3] behind its port buffer
#   _014293_   no write to STATUS in this cycle
#   _014305_   a write to IRQ_ENABLE byte 0, or reset
#   _014306_   neither of those
#   net592     a read in its setup phase, out of reset
#   _013795_   address of STATUS
#   _013797_   address of IRQ_ENABLE
#   _014029_   next read data bit 6 of the base
#   _013934_   next read data bit 3 of the base
#   net3702    interrupt of the base, ahead of its port buffer

# new registers: name in the RTL, next state, inverted output
set patch_registers {
    commit_pending_seen_q eco_seen_d    eco_seen_n
    commit_done_q         eco_done_d    eco_done_n
    irq_enable_q[3]       eco_enable3_d eco_enable3_n
}

# gates: name, function, inputs, output
set patch_gates {
    seen_keep    nor2 {A eco_seen_n B net230}                                  eco_seen_keep
    seen_next    ao22 {A1 net4004 A2 eco_seen_keep B1 net4003 B2 _013932_}     eco_seen_d
    done_strobe  nand2 {A net3240 B net3261}                                   eco_done_strobe_n
    done_clear   nor2 {A _014293_ B eco_done_strobe_n}                         eco_done_clear
    done_keep    nor2 {A eco_done_n B eco_done_clear}                          eco_done_keep
    done_set     nor2 {A eco_seen_n B _013932_}                                eco_done_set
    done_next    ao22 {A1 net4003 A2 eco_done_keep B1 net4003 B2 eco_done_set} eco_done_d
    enable_data  and2 {A net3258 B net4003}                                    eco_enable3_data
    enable_value inv  {A eco_enable3_n}                                        eco_enable3_q
    enable_next  ao22 {A1 _014305_ A2 eco_enable3_data B1 eco_enable3_q B2 _014306_} eco_enable3_d
    status_read  nand2 {A net592 B _013795_}                                   eco_status_read_n
    status_bit   nor2 {A eco_done_n B eco_status_read_n}                       eco_status_bit6
    read_bit6    or2  {A _014029_ B eco_status_bit6}                           eco_prdata6_d
    enable_read  nand2 {A net592 B _013797_}                                   eco_enable_read_n
    enable_bit   nor2 {A eco_enable3_n B eco_enable_read_n}                    eco_enable_bit3
    read_bit3    or2  {A _013934_ B eco_enable_bit3}                           eco_prdata3_d
    irq_term     nor2 {A eco_done_n B eco_enable3_n}                           eco_irq_term
    irq_out      or2  {A net3702 B eco_irq_term}                               eco_irq
}

# base pins that move to a new net
set patch_rewires {
    {u_regs.prdata_q[6]$_SDFF_PP0_} D eco_prdata6_d
    {u_regs.prdata_q[3]$_SDFF_PP0_} D eco_prdata3_d
    output3702                      A eco_irq
}

# spare kinds that serve each function, with the pins that take the inputs;
# unused pins keep their group's tie level, which must suit the function
set patch_functions {
    nor2  {nor {A A B B} aoi {A A1 B B1}}
    nand2 {nand {A A B B}}
    or2   {or {A A B B} ao {A A1 B B1}}
    and2  {and {A A B B}}
    ao22  {ao {A1 A1 A2 A2 B1 B1 B2 B2}}
    inv   {inv {A A} nand {A A} nor {A A}}
}
