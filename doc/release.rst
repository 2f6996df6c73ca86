Releases
========

Release 1.0.1
-------------

Release 1.0.1 is the block as signed off on layout r24. It corrects what release
1.0 handed to chip integration and what its tests showed, and changes neither the
RTL (frozen at commit ``bd9f099``) nor the constraints, apart from comments. One
layout setting changed: the router runs at its default seed. ``make signoff`` ran
once, uninterrupted, in a clean clone at commit ``053a82a``, and every figure
below comes from that run (sign-off run full6) and the ``make handoff`` after it.
Later commits change documents and two pieces of test code (the expected BIST
status is read in one place for both testbenches, and the hand-off timing check
lists the stream ports once), on which the function checks, the gate simulation,
the netlist runs and the hand-off read-back passed again.

What changed, and what shows it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The abstract holds the whole M8 and M9 mesh. Each rail's pin is every M8 and M9
  strap of that rail (VDD 40 on M8 and 45 on M9, VSS 39 and 44), so a top strap
  of the other rail across the block shows as a short, and the integration notes
  no longer ask the top to keep its grid off the block. The read-back compares the
  abstract's M8 and M9 shapes of each rail with the final DEF's, shape for shape,
  and failed once on a copy with one VDD strap removed.
* Timing views in shift and capture mode, at SS and FF, beside the func views,
  each written in a session of its own from its mode's constraints. The read-back
  times a scan input and output in each shift view and a stream input and output
  in each capture view against the sign-off slacks of that mode and corner. Its
  window is derived in the integration notes from the port driver left out, the
  port net, the table interpolation and the reference register of the budgets,
  and replaces the 30 ps and 10 ps chosen after the r17 comparison.
* The replay macro's ``test_mode`` mutant (``sram_256x128.sv:64``) is killed.
  Both resets runs raise ``test_mode`` with ``scan_en`` low in mid-traffic, and
  the SRAM models fail the run on any access while the bench holds it high.
  Control mutants are now 18 of 20 caught (run full6).
* BIST fault classes: the SRAM models gained inversion and idempotent coupling
  between two bits of a word, on either transition and with the aggressor on
  either side. Nine planted faults (``sa0``, ``sa1``, ``tff``, ``adf``, ``cfin``
  between words and within a word, and ``cfid`` within a word) run in two bench
  runs, each read back through the TAP against a status derived beforehand in
  the BIST note. Two ``cfid`` faults are found only in backgrounds 6 and 8, and a
  third netlist SVF run finds one in background 4. The three single-fault runs of
  1.0 were folded into the grouped runs, because the sign-off command takes at
  most twelve bench runs.
* The router's seed is gone. The short that it stood in for did not occur with
  the default seed, neither on the released flow nor at the commit that set it
  (run record "Run r24: the router at its default seed"), and r24 is r23's flow at the default seed.
* ``runs/signoff.csv`` holds the figures of r24 (record run rec24), so the release
  bars of full6 compared with the layout that they judge.
* The mode table lives in the specification only, as built (the BIST select free
  in every mode), the clock tree script's comments give actions and reasons, and
  the run history stays in the run records.

Verdicts
~~~~~~~~

* ``signoff run --release`` (run full6, inside ``make signoff``): SIGNOFF PASS,
  29 checks passed, frozen, antenna, rebuilt, levels and faults not
  applicable.
* The project's own checks in ``make signoff`` on r24: all passed (full insert
  power 169.6 mW, macro power on both workloads, macro input hold, clock report,
  SLVT share 4.5%, floorplan and scan check, flow gate, scan-shift, four-state and
  three BIST SVF netlist simulations).
* ``make handoff`` on r24 and full6: every read-back check passed, in 14.5 minutes.
* ``.ci/run`` on a clean clone at commit ``053a82a``: 11 of 11 steps in 21 minutes.

Views
~~~~~

``make handoff`` writes these files into ``build/handoff``. The checksums are those
of the build from r24 and full6. Files of the same content (the func, bist and tap
constraints of one corner, and the two SPEF files, since the kit has one set of
extraction rules) have the same checksum.

=================================== ================================================================
file                                sha256
=================================== ================================================================
stavanger_dict_func_ss.sdc          e1dcd46ce6414ae2fbb17aede8f4fe26bd2f9d4f0ea384592f447dc75b3cd4e9
stavanger_dict_func_ff.sdc          b0dbe21973e89490397f7e1e749613cf489fd38b3730eadba41ef234036c2c64
stavanger_dict_shift_ss.sdc         1eb97cd1abf997ebe2e1cc5fbddbd50a2ac776ff18ff29c8e085c96464af27aa
stavanger_dict_shift_ff.sdc         c6c1963eac1f09fac4866d8c9c115a2ed95e37b3e1a81330093c0194470d524f
stavanger_dict_capture_ss.sdc       06f865d35cd77f82caafd2140b9fe06c28f0600b3ab6e36c72e1572b17a867bc
stavanger_dict_capture_ff.sdc       98bc740a27df3e86b3d7c890d73207fbfccbaf2483557ffc23a4dca951106552
stavanger_dict_bist_ss.sdc          e1dcd46ce6414ae2fbb17aede8f4fe26bd2f9d4f0ea384592f447dc75b3cd4e9
stavanger_dict_bist_ff.sdc          b0dbe21973e89490397f7e1e749613cf489fd38b3730eadba41ef234036c2c64
stavanger_dict_tap_ss.sdc           e1dcd46ce6414ae2fbb17aede8f4fe26bd2f9d4f0ea384592f447dc75b3cd4e9
stavanger_dict_tap_ff.sdc           b0dbe21973e89490397f7e1e749613cf489fd38b3730eadba41ef234036c2c64
stavanger_dict.gds                  310d5bccf736c628690de7fad30c535f33ffdefebbba8ac82a9e8e0b0d6667d5
stavanger_dict.lef                  80fe882bb31662db7fe615995d385e483875976aadf81ab37acf51129f9125d5
stavanger_dict.v                    d3cdf1b7ecb42dee3d0d0e7f6994dab4215f423322dcdddfbb4387de74d212da
stavanger_dict.phys.v               874f4e04940fa42ac6ac3413c577527a382fae0e72eb9ce37a786e45dba1dd01
stavanger_dict_scan_chains.txt      2922e895098930bb2e0c25806a0a473fa872277d00af25355ba6d6a02df20004
stavanger_dict_ss.spef              4b67c172273ab6ae6c5689f3c702300906727ceaf40615e6826d4ee06153a801
stavanger_dict_ff.spef              4b67c172273ab6ae6c5689f3c702300906727ceaf40615e6826d4ee06153a801
stavanger_dict_func_ss.lib          8e9e849ed1645f771b9a08b31627382d77e44b86373ad7f8c2ccd1c88edacc25
stavanger_dict_func_ff.lib          c18a9d16941e35034701677362f049cff355ab50fe8c09a8fb1287f262fd397b
stavanger_dict_shift_ss.lib         755f3543b41ddd464d5aad00403b3fddc6be671d8cc2ee7e2d38b989549d0e76
stavanger_dict_shift_ff.lib         a2f6924a12292fb9074cc391f175817e1b37a184cff963457bafc3503767a0c6
stavanger_dict_capture_ss.lib       4b8db8a9b6e3fcb8b6f747472c3f88b56d46f52e43ee38ccda37d43e7e016dc2
stavanger_dict_capture_ff.lib       7a4be2cbf707ffcee9ab91917ef7a58884bb299291c59a78e74fdf36728ffe2a
stavanger_dict_func_ss.insertion    cd52fbbe7cd095b1ff5518a491843a284ba8bb7d8929868d6f6aac530ed692f6
stavanger_dict_func_ff.insertion    65a574fbb37b141ddc4ace44d463e36364e444540d03a1ba1d5df77af074d960
stavanger_dict_shift_ss.insertion   4a604b9dc71fdb62745d3277d3768a6357fbd107607bf5a943142c2ec5a7f9e1
stavanger_dict_shift_ff.insertion   5a18a3237b153a909907b4316c50a7fc5e1ea15c164d022ce4d118f4cd339e34
stavanger_dict_capture_ss.insertion 35ba70ba4d3d86ac7b6e58781a0579341558aafd71b3900922d1997810bba4ed
stavanger_dict_capture_ff.insertion 96165d13d8ad8704f58c8b7fc60594c94fdbbb40a8dbe3f9bcf133549defeeb9
=================================== ================================================================

What stays weak
~~~~~~~~~~~~~~~

The README lists every weakness. The ones that matter most to integration:

* The SRAM timing and power views are typical only, so every slack through a macro
  and the macro power are estimates, and the macros in the GDS are empty cells.
* The read-back window of the timing views is wide (up to 71 ps below sign-off at
  SS), since its port net term is bounded from the worst scan input. The shift and
  capture views equal the func view of their corner apart from their names.
* ``trst_n`` must be low at power-on until ``rst_n`` is released. The BIST SVF waits
  a fixed 1,600 TCK, which holds for a ``clk`` period of up to 0.990 ns.
* Key bank 4 leads its input registers by 11.6 ps at FF, under the planned 20 ps,
  and holds its inputs by repair buffers (+22.0 ps of hold slack at FF).
* Six mutants of the sign-off draws survive, each with the reason it shows at no
  port.

Release 1.0
-----------

Release 1.0 of STAVANGER-DICT is the block as signed off on layout r23. The RTL is
frozen at commit ``bd9f099``, the layout flow and the constraints are those of commit
``a5215fc``, and the sign-off run full5 ran at commit ``27aaad2``. Commits after
that change documents, run records and pictures, and one flow commit
(``2080607``) that moves the constraint re-read after the clock tree into a script
of its own. Its rebuild gave r23's clock tree DEF and routed netlist byte for byte.

What it contains
~~~~~~~~~~~~~~~~

* The RTL, the self-checking testbench, the reference model, the vector cases and
  the two protocol models.
* The constraints of the five modes and the layout flow, which ``make signoff``
  runs from a clean clone to GDS and through the whole sign-off run with the release
  bars.
* The hand-off views of ``make handoff``, described in the integration notes.
* The memory BIST and TAP description, with the BIST sequence as an SVF file
  (``tests/cases/bist.svf``, written by ``scripts/bist_svf.py``).

Verdicts
~~~~~~~~

* ``signoff run --release`` (run full5, inside ``make signoff``): SIGNOFF PASS, 29
  checks passed, frozen, antenna, rebuilt, levels and faults not applicable.
* The project's own checks in ``make signoff`` on r23: all passed (full insert
  power 169.7 mW, macro power on both workloads, clock report, SLVT share,
  floorplan and scan check, flow gate, scan-shift, four-state and BIST SVF
  netlist simulations).
* ``make handoff`` on r23 and full5: every read-back check passed, in 11.5 minutes.
* ``.ci/run`` on a clean clone at commit ``27aaad2``: 11 of 11 steps passed in
  18 minutes, at commit ``10afd64`` 11 of 11 in 15 minutes, and at commit
  ``df7018e`` (after the flow commit ``2080607``) 11 of 11 in 15 minutes. Each
  built the clock tree of r23 exactly (same ``4_cts.def``).

Views
~~~~~

``make handoff`` writes these files into ``build/handoff``. The checksums are those
of the build from r23 and full5. Files of the same content (the func, bist and tap
constraints of one corner, and the two SPEF files, since the kit has one set of
extraction rules) have the same checksum.

============================== ================================================================
file                           sha256
============================== ================================================================
stavanger_dict_func_ss.sdc     222f6e27a550d5453f6ff731be784d60e369881e80f5d8cb72d7dc57391eeceb
stavanger_dict_func_ff.sdc     40551bfac26d07aa3b20f06d2132746ee9e0cc3195064b8729021beb855e29df
stavanger_dict_shift_ss.sdc    c2df1c47da5a4cad74769326aecd1fe271ad4af45d92827e152e8a23eff1bf0a
stavanger_dict_shift_ff.sdc    b7dc7ffea12428ccfcaba5b739e264346050da8b1e9e0fd5fb8ed22016df6df0
stavanger_dict_capture_ss.sdc  7e6a4a8dbe1c34120303a9096bc213c6dc842886c1c0790661d5e4524f436fff
stavanger_dict_capture_ff.sdc  c4e92bbe53f3a087b6b5789bcc8244419180f6c5151b86ee17c849004f6711b1
stavanger_dict_bist_ss.sdc     222f6e27a550d5453f6ff731be784d60e369881e80f5d8cb72d7dc57391eeceb
stavanger_dict_bist_ff.sdc     40551bfac26d07aa3b20f06d2132746ee9e0cc3195064b8729021beb855e29df
stavanger_dict_tap_ss.sdc      222f6e27a550d5453f6ff731be784d60e369881e80f5d8cb72d7dc57391eeceb
stavanger_dict_tap_ff.sdc      40551bfac26d07aa3b20f06d2132746ee9e0cc3195064b8729021beb855e29df
stavanger_dict.gds             c3379a6926c798a8355d09f7dd4ca9e1662eff413b890d7e6fe82ecb66c2888e
stavanger_dict.lef             661d96b04955f69534170477ee096d9369a880796e8d0e9d530d70188fb4d3d5
stavanger_dict.v               d3cdf1b7ecb42dee3d0d0e7f6994dab4215f423322dcdddfbb4387de74d212da
stavanger_dict.phys.v          874f4e04940fa42ac6ac3413c577527a382fae0e72eb9ce37a786e45dba1dd01
stavanger_dict_scan_chains.txt 2922e895098930bb2e0c25806a0a473fa872277d00af25355ba6d6a02df20004
stavanger_dict_ss.lib          4d6fbb92551f8cefd7afa30137fa62bf3df93233c0106a91800f03a66091e247
stavanger_dict_ss.spef         5a4d7fb2e66d3dc42d76126752b5da473959ee62026f827587593c5d70d545c9
stavanger_dict_ff.lib          ca2808d03abbe6bd884cfe4ed35ec2380c356a6143ce00f2b5df61e1500bcd5a
stavanger_dict_ff.spef         5a4d7fb2e66d3dc42d76126752b5da473959ee62026f827587593c5d70d545c9
stavanger_dict_ss.insertion    1542b92235b909413be28d4af796a780303b390b9a59c2349c68f3b162ca5f13
stavanger_dict_ff.insertion    4ed4c66fd9db4f798893cd11ece585328f390ac52384f6af47dac911db504ba7
============================== ================================================================

Known weaknesses
~~~~~~~~~~~~~~~~

The README lists them in full. The ones that matter most to integration:

* The SRAM timing and power views are typical only, so every slack through a macro
  and the macro power are estimates, and the macros in the GDS are empty cells.
* The timing views are in func mode only. A top must time them with a propagated
  clock.
* The abstract leaves M8 and M9 open, although the block's power mesh fills them,
  so a top must not route across the block on those layers.
* ``trst_n`` must be low at power-on until ``rst_n`` is released. The BIST SVF waits
  a fixed 1,600 TCK, which holds for a ``clk`` period of up to 0.990 ns.
* Key bank 4 leads its input registers by 11.6 ps at FF, under the planned 20 ps,
  and holds its inputs by repair buffers (+22.1 ps of hold slack at FF).
* Seven mutants of the sign-off draw survive, each with the reason it shows at no
  port.
