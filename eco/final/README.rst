Final revision change set
=========================

The final revision adds the de-randomizer of ``doc/derandomizer.rst`` to every partition. The base revision stays as it is committed, and the final revision is kept here as patches on it, which make applies to a copy in ``build/final/src``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL: ``keystream``, ``keystream_array`` and ``keystream_jump`` as new units of ``llr_part``, their wiring in ``llr_part``, the sign flip and the corrected-bit XOR in ``lane_path``, the held merge in ``retry_ctl``, the three registers and ``CAPABILITY`` bit 8 in ``part_regs``, and the decode of partition words up to 0x00A in the top's ``axi_slave``
   * - ``tb.patch``
     - the testbench and model changes, when present
   * - ``flow.patch``
     - the final revision's changes to the base's stage scripts, in the copy: the partition's change-order script, ``flow/llr_part/eco.tcl``, sources ``part_eco.tcl`` once the slew and hold round's incremental global route has started, counts the cells that it removes as changed, so that the round routes the partition again, and calls its pass on the routed result; the top's tree stage (``flow/peniche_llr/cts.tcl``, ``clock_balance.tcl``, ``clock.tcl``) gives the rebuild engine's coefficient registers and ``u_rs.u_rebuild.capture_index`` a clock root of their own 30 ps before the other groups and sets the rebuild engine's gated group 25 ps after them (below)
   * - ``part_eco.tcl``
     - the final partition's own change orders on the routed database (below)
   * - ``rules.mk``
     - the make targets below, included by the ``Makefile``
   * - ``synth_timing.tcl``
     - SS setup timing of a synthesized partition with ideal clocks, with the de-randomizer's paths reported on their own
   * - ``floorplan.tcl``, ``llr_ready.tcl``
     - the floorplan stage of the final partition on the base's routed database, and the split of the loads of ``llr_ready`` that it makes in the netlist
   * - ``input_hold.tcl``
     - the hold repair of the input ports' paths after global routing
   * - ``formal/``
     - the proof of the keystream array against the plain sum of products, and its failure on a broken copy

The patches are unified diffs with paths from the repository's root (``patch -p1``). The file lists in ``designs/`` take ``rtl/part/*.sv``, so the new units need no change there.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make final-src``
     - copies the committed base (``git archive HEAD``) into ``build/final/src`` and applies ``rtl.patch``, ``tb.patch`` and ``flow.patch``. It runs again when a patch or the committed base changes.
   * - ``make final-synth``
     - synthesizes the final ``llr_part`` from the copy with ``flow/scripts/synth.tcl`` into ``build/final/llr_part`` and prints its ``synth_summary.txt``
   * - ``make final-units``
     - synthesizes each new unit alone with the partition's settings, for a breakdown of the area
   * - ``make final-timing``
     - reports the synthesized final partition's SS setup timing into ``build/final/llr_part/synth_timing.txt``
   * - ``make final-formal``
     - runs the proof of the keystream array on the copy (below)
   * - ``make final-bench``
     - runs the sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks of both final configurations (``signoff/llr_part_final.toml``, ``signoff/peniche_llr_final.toml``) on the copy, from ``build/final/src``, into ``build/final/signoff/bench_part`` and ``bench_top``

The sign-off reads every path in its configuration from the folder it is started in, so ``final-bench`` starts it in the copy. ``make ci`` runs ``lock``, ``design`` and ``bench`` of both final configurations in the copy (target ``ci-final``). The ``lock`` check compares the limits with the locked copies beside the project's root, which the copy does not have, so it reports itself not applicable there; both final configurations include the base's limit files, which the base's runs compare.

The proof, ``eco/final/formal/prove_array.sh``, expands every output of yosys's gate netlist of the array into its algebraic normal form over GF(2) and compares it with the 32 products of the plain sum. That form is unique, so the proof holds for any circuit and does not rest on the array being bilinear. The script then breaks a copy of the array, so that output 0 of each 8 x 8 product takes window bit 14 in place of tap 0, and requires the same proof to fail on it. A SAT proof of the same equality (SBY with smtbmc) did not finish in 15 minutes with z3 or yices, nor in 10 minutes with yices for output 0 alone, because the solver has to find the cancellation of the Karatsuba terms bit by bit.

To change the RTL, edit a patched copy, write the patch again with ``diff -u`` against the base for every changed file (``--label a/PATH --label b/PATH``, or ``/dev/null`` for a new file), and check that ``make final-src`` applies it to a clean checkout.

Back end
--------

``make final-floorplan`` to ``make final-part`` build the final partition with the base's stage scripts from the copy, inside the base's floorplan, and add two steps of their own. The floorplan stage sources ``llr_ready.tcl`` on the linked netlist. It takes out the buffer that synthesis put on ``llr_ready``, so that ``place.tcl`` buffers the port at its pin, moves the keystream window's selects behind a buffer of their own, and gives the enable of ``u_lane_path.u_llr_gate`` its own copy of the three gates from the port. The clock of that gate arrives about 200 ps before the registers that the port budget refers to, so its enable path must stay as short as in the base.

The global route rule runs ``input_hold.tcl`` after the stage script. It repairs the hold of the input ports' paths alone, with 20 ps more than the stage's margin. These paths share no clock wire with their registers, and in the trial route they lost up to 20.7 ps at FF between global route and extraction. The figures are in ``runs/llr_part/final_route.rst``.

The finishing stage runs the base's change orders with ``part_eco.tcl`` inside their slew and hold round (``flow.patch``). In the run of b26e5f9 the routed final partition read +3.9 ps of setup in the flow and -15.5 ps in sign-off, on the input paths of ``seq_valid`` and ``llr_ready``, and its cells took 57.32% of the free core against a limit of 57%. The port budgets count from the register nearest the mean clock arrival: sign-off reads each corner in a session of its own and takes the register nearest that corner's mean, while the stage holds SS and FF and took one register for both, 21.1 ps before the SS mean and 13.1 ps before the FF mean on that database. ``part_eco.tcl`` reads the SDC again with each ``clk`` port delay moved by that distance (maximum delays by SS's, minimum delays by FF's), so that the port paths are timed as sign-off times them. It then removes, by a database edit, each hold buffer whose removal leaves every hold path through it at least 10 ps at SS and at FF, those on paths under the setup margin first. Off those paths, a buffer whose input net carries a setup path under 30 ps of slack stays, since its loads would join that net. Vt swaps and SLVT twins for the registers that end the paths still under the margin follow. The round's own hold repair (3 ps margin) and the route of every signal net come after it.

Final top
---------

The final top keeps the base top's floorplan and is built on the final partition's views. Its own RTL change, the ``axi_slave`` decode of word 0x00A, comes with ``rtl.patch``. Like the partition, it is built as an ECO on the base's routed database (``FINAL_BASE_TOP``, by default ``build/peniche_llr/final.odb``) into ``build/final/peniche_llr``.

Its tree stage (``flow.patch``) gives the rebuild engine's coefficient registers (``u_rs.u_rebuild.p_coef`` and ``q_coef``) and ``u_rs.u_rebuild.capture_index``, which selects them, a clock root of their own, which the balance sets 30 ps before the other groups, and sets the rebuild engine's gated group (``u_rs.u_rebuild.u_gate.u_icg``) 25 ps after them. The rebuild FIFO and the ``rb_data`` registers stand beside their ports at the south edge, since ``rb_ready`` reaches them with 445 ps of its cycle gone, and they capture the rebuild sums that the engine forms in the north strip from the coefficient registers. The final top's synthesized netlist reaches them later than the base's (placement stage of b26e5f9: -100.0 ps against -28.0 ps, when a mux behind ``capture_index`` still fed the multipliers), so those paths take their capture clock after the launch clock. The FIFO and ``rb_data`` registers are port registers, which sign-off holds within 44.4 ps of the mean clock arrival: with a 50 ps offset on the gated group alone, the routed final top met setup but its port registers stood up to 52.1 ps from the mean at FF. The offset is therefore split between the launch and the capture side.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make final-top-synth``
     - synthesizes the final ``peniche_llr`` from the copy, with the partitions as black boxes
   * - ``make final-top-floorplan``
     - runs ``top_floorplan.tcl`` on the netlist and writes ``bumps.toml`` from the result
   * - ``make final-top-global-place`` to ``make final-top-route``
     - run the base top's stage scripts on the copy: ``flow/peniche_llr/global_place.tcl``, ``place.tcl``, ``cts.tcl`` and ``global_route.tcl``, then ``flow/scripts/route.tcl``
   * - ``make final-top``
     - finishes the top with ``flow/scripts/finish.tcl`` and ``flow/peniche_llr/eco.tcl``, and writes the GDS with the final partition's stream as its cell
   * - ``make final-top-views``
     - writes the netlist, SPEF and SDC of the routed top
   * - ``make final-top-frozen``
     - compares the routed final top with the base using ``frozen_top.tcl``
   * - ``make final-top-frozen-fault``
     - runs the same comparison on a copy with ``u_part0`` moved a row up, and requires it to fail on the partitions

``top_floorplan.tcl`` copies the outline, the rows (already cut under the macro blockages), tracks, pins, the four partitions and eight RS SRAMs with their halos, and the blockages from the base. Taps are built with the base's ``tapcell`` command. The supply grid is copied shape by shape, with its vias and the M9 supply pins, and ``pdn.tcl`` is sourced only for its global connections. We do not rebuild the grid with ``pdngen`` because the final abstract's obstruction reaches 0.407 um further east than the base's (107.219 against 106.812 um). ``pdngen`` ends the channels' M6 straps at that obstruction, so a rebuilt grid moved the ends of 36 VSS straps. The stage then compares outline, rows, tracks, pins, pin order, partitions, SRAMs, blockages, taps and both grids with the base and stops before writing a database if any of them differs. The bump grid is unchanged, so ``bumps.toml`` must come out identical to ``signoff/peniche_llr.bumps.toml``.

``flow/peniche_llr/setup.tcl`` reads the partition's views from ``build/llr_part/views`` under the folder that a stage starts in. Every final top stage first points ``build/final/src/build/llr_part/views`` at the final partition's views with a relative link. We chose a link over a copy so that the files the stamps hash are the files the stage reads. A link to the views folder alone is safer than a link to the whole partition folder, because the top's scripts then can't see any other part of the partition's build. ``FINAL_TOP_PART`` (by default ``build/final/llr_part``) selects the partition build whose views and GDS are used. Set to a folder without make rules, such as a copy of the views, it keeps make from rebuilding the partition. The stages from the clock tree on run on ``FINAL_THREADS``, and ``TOP_EARLY`` is held at 0.

``frozen_top.tcl`` compares the die and core, each partition and SRAM (instance, master, location, orientation and halo), every pin's shapes, the pin order along each edge, and the M8 and M9 straps of both rails with the vias between them. These are the straps under the bumps. The results are in ``runs/peniche_llr/final_frozen_check.rst``.
