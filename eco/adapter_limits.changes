# ============================================================================
# adapter_limits.changes : cells and nets of the adapter limits ECO
# ============================================================================
# Nets are those of release 1.4's final netlist. Each new cell takes every
# load of the net in the "loads of" column, other new cells aside, or the
# one pin named there as INSTANCE/PIN, and drives them from its output
# ("-" takes none). Its place is the mean of
# the loads that it takes ("loads"), of its input nets' drivers ("inputs")
# or of its own loads ("fanout"), or beside another new cell. Cells with
# "loads" are placed first, then the others in the list's order.

# cell                   master                      output                         inputs                                               loads of  place

# Trim step sum: bit 16 (net6716) keeps the sum from passing below TRIM_MAX
eco_trim_ceiling         sky130_fd_sc_hd__and2b_2    X=eco_trim_below_max           A_N=net6716 B=net15180                               net15180  loads

# Floor test: a correlation of 0 or more (_05318_, the sign of result_value
# inverted) passes the negative side
eco_floor_sign           sky130_fd_sc_hd__or2_1      X=eco_floor_negative           A=_09541_ B=_05318_                                  _09541_   loads

# FIR lane: its clock gate opens during reset (net2933 is the lane enable,
# net10944 the reset at the lane's slot counters)
eco_lane_reset           sky130_fd_sc_hd__or2b_1     X=eco_lane_gate_enable         A=net2933 B_N=net10944                               \u_fir.u_lane.u_lane_gate.u_cell/GATE loads

# Correlation sum: two terms of 0 or more whose sum reaches the sign bit
# saturates. net3019 carries the addend's sign inverted and _07667_ that
# of the sum before it, both beside bit 39, whose raw sum is _07672_. Ring
# slot 11 lies across the south SRAM row (bits 0 to 29 north of it, 30 to
# 39 south), so both signals cross it from a strong buffer to a buffer
# among the north bits.
eco_sum_terms            sky130_fd_sc_hd__and2_4     X=eco_terms_positive           A=net3019 B=_07667_                                  -         inputs
eco_sum_terms_cross      sky130_fd_sc_hd__buf_12     X=eco_terms_cross              A=eco_terms_positive                                 -         eco_sum_terms
eco_sum_terms_north      sky130_fd_sc_hd__buf_8      X=eco_terms_north              A=eco_terms_cross                                    -         fanout
eco_sum_top              sky130_fd_sc_hd__buf_4      X=eco_top                      A=_07672_                                            -         inputs
eco_sum_top_cross        sky130_fd_sc_hd__buf_12     X=eco_top_cross                A=eco_top                                            -         eco_sum_top
eco_sum_top_north        sky130_fd_sc_hd__buf_8      X=eco_top_north                A=eco_top_cross                                      -         fanout

# Saturated sum into ring slot 11, bit 39 first
eco_sum_bit_39           sky130_fd_sc_hd__and2b_1    X=eco_sum_39                   A_N=eco_terms_positive B=eco_top                     _07672_   loads
eco_sum_bit_38           sky130_fd_sc_hd__a21o_1     X=eco_sum_38                   A1=eco_top A2=eco_terms_positive B1=_09654_          _09654_   loads
eco_sum_bit_37           sky130_fd_sc_hd__a21o_1     X=eco_sum_37                   A1=eco_top A2=eco_terms_positive B1=_07665_          _07665_   loads
eco_sum_bit_36           sky130_fd_sc_hd__a21o_1     X=eco_sum_36                   A1=eco_top A2=eco_terms_positive B1=_07660_          _07660_   loads
eco_sum_bit_35           sky130_fd_sc_hd__a21o_1     X=eco_sum_35                   A1=eco_top A2=eco_terms_positive B1=_07651_          _07651_   loads
eco_sum_bit_34           sky130_fd_sc_hd__a21o_1     X=eco_sum_34                   A1=eco_top A2=eco_terms_positive B1=_07649_          _07649_   loads
eco_sum_bit_33           sky130_fd_sc_hd__a21o_1     X=eco_sum_33                   A1=eco_top A2=eco_terms_positive B1=_07644_          _07644_   loads
eco_sum_bit_32           sky130_fd_sc_hd__a21o_1     X=eco_sum_32                   A1=eco_top A2=eco_terms_positive B1=_07639_          _07639_   loads
eco_sum_bit_31           sky130_fd_sc_hd__a21o_1     X=eco_sum_31                   A1=eco_top A2=eco_terms_positive B1=_07633_          _07633_   loads
eco_sum_bit_30           sky130_fd_sc_hd__a21o_1     X=eco_sum_30                   A1=eco_top A2=eco_terms_positive B1=_07629_          _07629_   loads
eco_sum_bit_29           sky130_fd_sc_hd__a21o_1     X=eco_sum_29                   A1=eco_top_north A2=eco_terms_north B1=net6600       net6600   loads
eco_sum_bit_28           sky130_fd_sc_hd__a21o_1     X=eco_sum_28                   A1=eco_top_north A2=eco_terms_north B1=net6599       net6599   loads
eco_sum_bit_27           sky130_fd_sc_hd__a21o_1     X=eco_sum_27                   A1=eco_top_north A2=eco_terms_north B1=net6532       net6532   loads
eco_sum_bit_26           sky130_fd_sc_hd__a21o_1     X=eco_sum_26                   A1=eco_top_north A2=eco_terms_north B1=_07599_       _07599_   loads
eco_sum_bit_25           sky130_fd_sc_hd__a21o_1     X=eco_sum_25                   A1=eco_top_north A2=eco_terms_north B1=_07593_       _07593_   loads
eco_sum_bit_24           sky130_fd_sc_hd__a21o_1     X=eco_sum_24                   A1=eco_top_north A2=eco_terms_north B1=net6488       net6488   loads
eco_sum_bit_23           sky130_fd_sc_hd__a21o_1     X=eco_sum_23                   A1=eco_top_north A2=eco_terms_north B1=net6598       net6598   loads
eco_sum_bit_22           sky130_fd_sc_hd__a21o_1     X=eco_sum_22                   A1=eco_top_north A2=eco_terms_north B1=net6597       net6597   loads
eco_sum_bit_21           sky130_fd_sc_hd__a21o_1     X=eco_sum_21                   A1=eco_top_north A2=eco_terms_north B1=net6596       net6596   loads
eco_sum_bit_20           sky130_fd_sc_hd__a21o_1     X=eco_sum_20                   A1=eco_top_north A2=eco_terms_north B1=net6416       net6416   loads
eco_sum_bit_19           sky130_fd_sc_hd__a21o_1     X=eco_sum_19                   A1=eco_top_north A2=eco_terms_north B1=net6486       net6486   loads
eco_sum_bit_18           sky130_fd_sc_hd__a21o_1     X=eco_sum_18                   A1=eco_top_north A2=eco_terms_north B1=net6414       net6414   loads
eco_sum_bit_17           sky130_fd_sc_hd__a21o_1     X=eco_sum_17                   A1=eco_top_north A2=eco_terms_north B1=_07534_       _07534_   loads
eco_sum_bit_16           sky130_fd_sc_hd__a21o_1     X=eco_sum_16                   A1=eco_top_north A2=eco_terms_north B1=net6281       net6281   loads
eco_sum_bit_15           sky130_fd_sc_hd__a21o_1     X=eco_sum_15                   A1=eco_top_north A2=eco_terms_north B1=net6413       net6413   loads
eco_sum_bit_14           sky130_fd_sc_hd__a21o_1     X=eco_sum_14                   A1=eco_top_north A2=eco_terms_north B1=net6378       net6378   loads
eco_sum_bit_13           sky130_fd_sc_hd__a21o_1     X=eco_sum_13                   A1=eco_top_north A2=eco_terms_north B1=net6280       net6280   loads
eco_sum_bit_12           sky130_fd_sc_hd__a21o_1     X=eco_sum_12                   A1=eco_top_north A2=eco_terms_north B1=_07495_       _07495_   loads
eco_sum_bit_11           sky130_fd_sc_hd__a21o_1     X=eco_sum_11                   A1=eco_top_north A2=eco_terms_north B1=net6279       net6279   loads
eco_sum_bit_10           sky130_fd_sc_hd__a21o_1     X=eco_sum_10                   A1=eco_top_north A2=eco_terms_north B1=_07479_       _07479_   loads
eco_sum_bit_9            sky130_fd_sc_hd__a21o_1     X=eco_sum_9                    A1=eco_top_north A2=eco_terms_north B1=net6180       net6180   loads
eco_sum_bit_8            sky130_fd_sc_hd__a21o_1     X=eco_sum_8                    A1=eco_top_north A2=eco_terms_north B1=net5907       net5907   loads
eco_sum_bit_7            sky130_fd_sc_hd__a21o_1     X=eco_sum_7                    A1=eco_top_north A2=eco_terms_north B1=net5483       net5483   loads
eco_sum_bit_6            sky130_fd_sc_hd__a21o_1     X=eco_sum_6                    A1=eco_top_north A2=eco_terms_north B1=_07446_       _07446_   loads
eco_sum_bit_5            sky130_fd_sc_hd__a21o_1     X=eco_sum_5                    A1=eco_top_north A2=eco_terms_north B1=net5905       net5905   loads
eco_sum_bit_4            sky130_fd_sc_hd__a21o_1     X=eco_sum_4                    A1=eco_top_north A2=eco_terms_north B1=_07434_       _07434_   loads
eco_sum_bit_3            sky130_fd_sc_hd__a21o_1     X=eco_sum_3                    A1=eco_top_north A2=eco_terms_north B1=net5482       net5482   loads
eco_sum_bit_2            sky130_fd_sc_hd__a21o_1     X=eco_sum_2                    A1=eco_top_north A2=eco_terms_north B1=net4718       net4718   loads
eco_sum_bit_1            sky130_fd_sc_hd__a21o_1     X=eco_sum_1                    A1=eco_top_north A2=eco_terms_north B1=_09646_       _09646_   loads
eco_sum_bit_0            sky130_fd_sc_hd__a21o_1     X=eco_sum_0                    A1=eco_top_north A2=eco_terms_north B1=net3871       net3871   loads
