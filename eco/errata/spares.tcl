# Release 1.3: metal-only patch on release 1.2's routed netlist, in spare kinds
#
# spare_gates: {name kind {input_pin net ...}}; the output drives a new net called name, and
# inputs that are not named stay on their tie-low net. spare_moves: {instance pin net}; the
# released input pin leaves its net for the net named. Flops have QN only, so a register's
# value reaches its loads inverted: q below is the complement of the RTL's register.

set spare_gates {
  {r7_1_response OR2x2 {A u_tx.u_link_ctrl._0704_ B u_tx.u_link_ctrl._0703_}}

  {r7_2_p2 INVx1 {A _0614_}}
  {r7_2_p1 INVx1 {A _0613_}}
  {r7_2_nk OR2x2 {A _0613_ B r7_2_p2}}
  {r7_2_q12 AND2x2 {A _0613_ B _0614_}}
  {r7_2_q0p2 NAND2x1 {A _0612_ B r7_2_p2}}
  {r7_2_q24 AO21x1 {A1 _0614_ A2 _0616_}}
  {r7_2_o4 AND2x2 {A _0616_ B r7_2_nk}}
  {r7_2_o3 AND2x2 {A _0615_ B r7_2_nk}}
  {r7_2_o2 AO21x1 {A1 _0613_ A2 r7_2_q0p2}}
  {r7_2_o1 AO21x1 {A1 _0612_ A2 r7_2_nk B r7_2_q12}}
  {r7_2_o0 NOR2x1 {A r7_2_p1 B r7_2_q24}}

  {r7_3_count AO32x1 {A1 u_tx.u_link_ctrl._0058_ A2 u_tx.u_link_ctrl._0059_ A3 u_tx.u_link_ctrl._0060_
                      B1 u_tx._1415_ B2 u_tx._1415_}}

  {r7_4_discard AND2x2 {A u_rx._0263_ B _0518_}}

  {r7_5_quiet NOR2x1 {A net3072 B r7_1_response}}
  {r7_5_error AO32x1 {A1 net1276 A2 u_tx.u_link_ctrl._0571_ A3 r7_5_quiet
                      B1 u_tx.u_link_ctrl._0710_ B2 u_tx.u_link_ctrl._0710_}}

  {id_word0 NOR2x1 {A _1663_ B _1660_}}
  {id_bit0 OR2x2 {A u_ring._027_ B id_word0}}
}

set spare_moves {
  {{u_tx.u_link_ctrl.event_response_q$_SDFF_PP0_} D r7_1_response}

  {u_tx.u_merge._1974_ B1 r7_2_o0}
  {u_tx.u_merge._2100_ A r7_2_o0}
  {u_tx.u_merge._2005_ B1 r7_2_o1}
  {u_tx.u_merge._2103_ A r7_2_o1}
  {u_tx.u_merge._1982_ B1 r7_2_o2}
  {u_tx.u_merge._2106_ A r7_2_o2}
  {u_tx.u_merge._1943_ B1 r7_2_o3}
  {u_tx.u_merge._2109_ A r7_2_o3}
  {u_tx.u_merge._1966_ B1 r7_2_o4}
  {u_tx.u_merge._2112_ A r7_2_o4}

  {u_tx.u_link_ctrl._1271_ A r7_3_count}
  {u_tx.u_link_ctrl._1275_ B r7_3_count}

  {u_rx._1284_ C r7_4_discard}
  {u_rx._1352_ A1 r7_4_discard}
  {u_rx.u_packet._0492_ A3 r7_4_discard}

  {{u_tx.u_link_ctrl.error_count_q$_SDFF_PP0_} D r7_5_error}

  {u_ring._261_ B2 id_bit0}
}
