Sign-off excerpts
=================

Lines from the whole sign-off runs S5 (slice) and S6 (top), on RTL 7d0c3d3
and the flow of commit 010b91c. Notes and passing items are left out except
for the worst paths.

snoop_slice (S5)
----------------

::

    PASS  slack      setup/func/SS: 0.084317 ns (at least 0), u_pending.cand_entry[0]$_DFFE_PP_/QN to u_pending.cand_line[8]$_DFFE_PP_/D
    PASS  slack      hold/func/SS: 0.031311 ns (at least 0), lk_line[9] to u_input.body[6][30]$_DFFE_PP_/D
    PASS  slack      hold/func/FF: 0.011001 ns (at least 0), lk_line[9] to u_input.body[6][30]$_DFFE_PP_/D
    PASS  slack      setup/bist/SS: 0.084317 ns (at least 0), u_pending.cand_entry[0]$_DFFE_PP_/QN to u_pending.cand_line[8]$_DFFE_PP_/D
    PASS  slack      hold/bist/SS: 0.031311 ns (at least 0), lk_line[9] to u_input.body[6][30]$_DFFE_PP_/D
    PASS  slack      hold/bist/FF: 0.011001 ns (at least 0), lk_line[9] to u_input.body[6][30]$_DFFE_PP_/D
    PASS  slack      setup/shift/SS: 3.6635 ns (at least 0), lk_valid to u_input.body_count[2]$_SDFFE_PP0P_/D
    PASS  slack      hold/shift/SS: 0.031311 ns (at least 0), lk_line[9] to u_input.body[6][30]$_DFFE_PP_/D
    PASS  slack      hold/shift/FF: 0.011001 ns (at least 0), lk_line[9] to u_input.body[6][30]$_DFFE_PP_/D
    PASS  ir         drop/VDD: 0.31486 % (at most 0.5), 2.2 mV at u_plru.u_macro (39.555, 154.224)
    PASS  ir         drop/VSS: 0.41057 % (at most 0.5), 2.87 mV at u_plru.u_macro (39.555, 153.84)
    PASS  power      total: 35.11 mW on the run test=workload, mode func, corner TT
    PASS  crossings  unlisted/func: 0 crossings with no [[crossing]] entry
    PASS  drc        deck: ran 258 rules
    PASS  lvs        shorts: 0 shorts
    OPEN  mutants    run: with no mutant on, run test=directed of snoop_filter_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR [cycle 2840] outcome_tables: metadata op 2 for 000046026 (slice 2 set 9) no
    SIGNOFF OPEN snoop_slice

snoop_filter (S6)
-----------------

::

    PASS  slack      setup/func/SS: 0.067904 ns (at least 0), u_meta.g_channel[3].u_landing.read_ptr$_DFFE_PP_/QN to u_refetch_ram.g_rf64.u_macro/wdata_in[32]
    PASS  slack      hold/func/SS: 0.019978 ns (at least 0), host_req_data[51] to u_host_input.port_data[51]$_DFF_P_/D
    PASS  slack      hold/func/FF: 0.005938 ns (at least 0), host_req_data[51] to u_host_input.port_data[51]$_DFF_P_/D
    PASS  slack      setup/bist/SS: 0.067904 ns (at least 0), u_meta.g_channel[3].u_landing.read_ptr$_DFFE_PP_/QN to u_refetch_ram.g_rf64.u_macro/wdata_in[32]
    PASS  slack      hold/bist/SS: 0.019978 ns (at least 0), host_req_data[51] to u_host_input.port_data[51]$_DFF_P_/D
    PASS  slack      hold/bist/FF: 0.005938 ns (at least 0), host_req_data[51] to u_host_input.port_data[51]$_DFF_P_/D
    PASS  slack      setup/shift/SS: 4.256 ns (at least 0), apb_paddr[8] to u_apb_regs.apb_prdata[10]$_DFFE_PP_/D
    PASS  slack      hold/shift/SS: 0.019978 ns (at least 0), host_req_data[51] to u_host_input.port_data[51]$_DFF_P_/D
    PASS  slack      hold/shift/FF: 0.005938 ns (at least 0), host_req_data[51] to u_host_input.port_data[51]$_DFF_P_/D
    PASS  ir         drop/VDD: 1.4393 % (at most 2.5), 10.1 mV at u_refetch_ram.g_rf64.u_macro (71.641, 25.008)
    PASS  ir         drop/VSS: 2.1261 % (at most 2.5), 14.9 mV at u_refetch_ram.g_rf64.u_macro (71.641, 25.008)
    PASS  power      total: 166.7 mW on the run test=workload, mode func, corner TT
    PASS  crossings  unlisted/func: 0 crossings with no [[crossing]] entry
    PASS  drc        deck: ran 258 rules
    PASS  lvs        shorts: 0 shorts
    OPEN  mutants    run: with no mutant on, run test=directed of snoop_filter_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR [cycle 2840] outcome_tables: metadata op 2 for 000046026 (slice 2 set 9) no
    OPEN  levels     snoop_slice: build/signoff/snoop_slice/report.json says OPEN
    SIGNOFF OPEN snoop_filter
