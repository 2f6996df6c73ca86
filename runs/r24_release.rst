Run r24: release 1.0.1
======================

``make signoff`` ran once, uninterrupted, in a clean clone at commit ``053a82a``,
at four layout threads. It built r24 from synthesis to GDS, ran the whole sign-off
run full6 with the release bars and then the project's own checks, and ended with
exit 0 after 112 minutes. Its routed and final DEF equal those of the record run
rec24 byte for byte (record "Run r24: the router at its default seed"), so the record check compared
full6 with its own layout::

    PASS  bench        15 of 15 items passed, 164 s
    PASS  gatesim      22 of 22 items passed, 2060 s
    PASS  slack        120 of 120 items passed, 2111 s
    PASS  mutants      2 of 2 items passed, 3921 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stavanger_dict: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench check ran eleven runs, the two grouped BIST fault runs among them, and
the gate simulation ran them on both netlists. The mutant check caught 26 of 30
and 18 of 20 in control: the replay macro's ``test_mode`` mutant is now caught by
the SRAM models' test-mode watch.

The project's checks in the same target (macro power on the BIST and the full
insert workload, then the worst macro input hold at FF, the clock report, the SLVT
share, the floorplan check, the flow gate and the netlist simulations)::

    all 26 macros at or over their specified power
    all 26 macros at or over their specified power
    macro func bist tap shift capture
    u_probe.gen_bank[4].u_bank.u_key.u_macro 22.0 (wd_in[137]) 22.0 (wd_in[137]) 22.0 (wd_in[137]) 22.0 (wd_in[137]) 22.0 (wd_in[137])
    func FF: least macro lead 11.6 ps, 0 macros lag, 1716 hold buffers at macro inputs
    func SS: 23308 registers from 298.4 to 350.2 ps (skew 51.8 ps), macro clock pins up to 276.933350 ps
    cells 120583: SLVT 5456, LVT 5296, RVT 109831; SLVT share 4.5% (limit 35%)
    check_floorplan: all passed
    flow gate at 5_route: 0 failures
    SCAN PASS: 16 chains
    XPROP PASS
    SVF PASS: 23 statements, 9 scans, 1760 TCK, mismatches in 0 scans, last BIST_STATUS done 1 pass 1 macro 0 address 0 background 0 element 0
    SVF PASS: failing part found as expected, 23 statements, 9 scans, 1760 TCK, mismatches in 1 scans, last BIST_STATUS done 1 pass 0 macro 22 address 200 background 0 element 1
    SVF PASS: failing part found as expected, 23 statements, 9 scans, 1760 TCK, mismatches in 1 scans, last BIST_STATUS done 1 pass 0 macro 16 address 77 background 4 element 2

================================== ================ ================
figure                             r23 (full5)      r24 (full6)
================================== ================ ================
setup at SS                        +23.6 ps         +25.6 ps
hold at FF                         +11.5 ps         +11.8 ps
placed cells                       120,642          120,642
BIST power                         185.9 mW         185.9 mW
full insert power                  169.7 mW         169.6 mW
IR drop VDD                        1.24%            1.24%
IR drop VSS                        1.70%            1.70%
register insertion at SS           298.4 to 350.6   298.4 to 350.2
least macro lead at FF             +11.6 ps         +11.6 ps
worst macro input hold at FF       +22.1 ps         +22.0 ps
mutants, all and control           26/30, 17/20     26/30, 18/20
================================== ================ ================

CI (``.ci/run`` with an empty HOME) on another clean clone of ``053a82a``, beside
the sign-off run, passed 11 of 11 steps in 21 minutes, and its routed DEF equals
r24's. ``make handoff`` on r24 and full6 followed; the integration notes give its
read-back and the release notes its checksums.

Nothing failed. The gate simulation of the grouped fault runs and the watch in
the resets runs on the netlists were first run here.

After the release commit
------------------------

A read of the change found the three SRAM models identical but for their size,
the expected BIST status read and compared in both testbenches, and the stream
budgets written twice in the hand-off timing check. We first moved the model
into one module, ``sram_model``, held by the three kit memories. The sign-off
coverage check then failed, because it builds the RTL alone with each macro's
listed model and the packages that the model names, and not with other bench
modules::

    ERROR coverage     1 of 2 items passed, 81 s
            error run: the RTL does not build alone: %Error: tb/macros/sram_model.sv:210:9:
            Package/class for ':: reference' not found: 'sram_test_pkg'

The models went back to one file each (commit ``f51f014``). The status reader and
compare moved into ``sram_test_pkg`` for both testbenches, and the check's
stream ports into one list. At commit ``c5e494d`` these passed:

================================================ ===================================
run                                              result
================================================ ===================================
sign-off lock, design, bench, coverage, mutants  pass, 26 of 30 and 18 of 20 caught
sign-off gate simulation on r24's netlists        22 of 22 items passed, 735 s
every bench run in the project's simulator        11 passed, 0 failed
scan-shift, four-state and SVF netlist runs       pass, same three statuses as full6
hand-off read-back on r24 and full6               every check passed (commit ``456e06b``)
================================================ ===================================

Both status readers were seen to fail on a bad input: the RTL bench on
``+expect_fail=3:17:0:1:9`` (more than four fields) and the SVF bench on
``+expect_fail=16:77:x``.
