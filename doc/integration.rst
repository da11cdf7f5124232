Peniche-LLR integration notes
=============================

Peniche-LLR (``peniche_llr``) is a hard block of 467.694 x 231.930 um in ASAP7, routed on M1 to M7 with its supply grid on M7 to M9 and its supplies brought out as bumps. It holds four hardened channel partitions (``llr_part``), the RS engine with eight SRAMs, and an AXI4-Lite slave. This note gives what chip integration needs. The port-level behaviour is in ``interface.rst``, and the design in ``spec.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - frequency
     - requirement
   * - ``clk``
     - core clock of the partitions, the RS engine and the bridge's core side
     - 1.125 GHz (0.8888 ns)
     - driven by the chip's clock tree; the block's own tree starts at the port
   * - ``aclk``
     - AXI4-Lite clock
     - ``clk`` divided by two outside the block (1.7776 ns)
     - rises with every other rising edge of ``clk``

The two clocks are synchronous and the block times every path between them as such. The block allows 20 ps of skew between the rising edges at the ``clk`` and ``aclk`` ports, and the chip's clock tree must keep the two ports within that. The divider must be bypassed in scan shift, where the tester drives both ports with a 10 ns clock.

Inside the block the top's registers and the partitions' registers are balanced toward one mean clock arrival, which the port budgets refer to (``runs/peniche_llr/clock_tree.rst``, ``runs/peniche_llr/flat_models.rst``). The top's own timing counts from the mean of its own registers; flat, the mean of all registers lies among the partitions' registers. In release 1.1 the top's registers stand 7.5 ps after it at SS and 4.2 ps at FF on the base, and 0.4 ps and 9.6 ps on the final revision, and the top's tree is balanced toward it, so flat timing meets the same port budgets. Port timing in ``constraints/peniche_llr.func.sdc`` is given against that mean (``at_mean_arrival``), so the chip sees the block's ports as if clocked by an ideal clock at the mean insertion delay of its registers.

Resets
------

Both resets are active low and asynchronous at the port, and are synchronized inside the block. A reset must be held long enough for the whole domain to be in reset before it ends.

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - minimum length
   * - ``rst_n``
     - core (partitions, RS engine, bridge's core side)
     - 8 cycles of ``clk``
   * - ``aresetn``
     - AXI slave, bridge's AXI side, ``irq``
     - 8 cycles of ``aclk``

After a core reset each partition clears its count SRAM (64 cycles) before it raises ``seq_ready``, and the AXI slave takes no transaction until the core side is out of reset.

Scan
----

Scan is full, with 20 chains. ``scan_en`` high selects shift, and the chains are shifted at 100 MHz with ``clk`` and ``aclk`` both driven by the tester. ``scan_out`` is held at 0 while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - length (flops)
   * - partition ``u_partN``, four each
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - 1,225 to 1,226
   * - top's own logic
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 322

``scripts/checks/scan_shift.sh`` shifts a pattern through every chain of the final netlists of both levels.

Pins
----

All 1,730 wide signals leave on the south edge on M5, spread evenly 2 um clear of each corner at a mean pitch of 0.316 um, grouped by interface and then by channel from west to east: ``seq0`` to ``seq3``, ``llr0`` to ``llr3``, ``fb0`` to ``fb3``, ``rs``, ``rb``, with the bits of each field ascending. The 192 AXI4-Lite, clock, reset, scan and interrupt pins stand at a 0.48 um pitch in the middle of the north edge. Every signal port has a buffer next to it. ``signoff/peniche_llr.bumps.toml`` and the LEF of ``make top-views`` give the exact positions.

Port budgets (the share of the cycle outside the block) are those of the specification: 355 ps in and 480 ps out for ``seq``, 355 and 400 for ``llr``, 355 and 480 for ``fb``, 445 and 480 for ``rs`` and ``rb``, and 890 ps for the AXI4-Lite ports and ``irq`` against ``aclk``.

Power
-----

The block has one supply pair, VDD and VSS, brought to the bumps on M9. Each rail's bumps stand on groups of three 2 um M9 straps, 40 um apart in both directions, with the VSS bumps offset by half a pitch and an extra row at a core edge where a rail's last regular row is more than 20 um from it. Each 10 um pad must reach every strap of its group. The bump positions, as the points that feed the straps, are in ``signoff/peniche_llr.bumps.toml`` (written by ``make top-bumps``).

The specification allows 2% static drop per rail, shared as 0.5% inside a partition and 1.5% at the top. The figures of both levels, and the power on the sign-off workload, are in the README's table of targets with the run that measured them.

Views
-----

``make handoff`` writes the hand-off views of each level and revision under ``build/handoff/NAME`` (``llr_part``, ``peniche_llr``, ``llr_part_final``, ``peniche_llr_final``), from the routed database of that level, with a ``manifest.txt`` of their checksums. None of them is committed. ``make handoff-base`` and ``make handoff-final`` write one revision.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``NAME.gds`` (the top's holds the partition's stream placed four times), abstract ``NAME.lef``
     - the flow's GDS; ``write_abstract_lef -bloat_occupied_layers``
   * - timing
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - ``write_timing_model``, one corner a session, without port drivers, with ``scan_en`` free so that the chains' shift arcs are kept; the partition's are the views that the top is built on, written as in ``doc/spec.rst`` (partition models and boundary slew): input constraints at the boundary slew and derated, the clock pin at the trunk's slew, output pins without their inner net's capacitance, and each input pin's boundary slew as its ``max_transition``
   * - netlist
     - ``NAME.v``
     - the routed netlist without fill
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the kit's extraction rules; they have one process corner, so the three files are one extraction
   * - constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read, so the port budgets stand against the chosen reference register

``NAME_shift.sdc`` holds ``scan_en`` at 1 and the SE pin of every ICG clock gate at 0, as the block's shift SDCs do, so that every register behind a clock gate is timed in shift (``doc/spec.rst``, Clocks and resets). A chip-level shift analysis that reads the block's SDC gets the same case analysis. OpenSTA then warns on each of these pins that the value propagated from ``scan_en`` differs (warning 1521), which is expected there.

Corners are SS (0.63 V, 100 C) for setup, FF for hold and TT for power. The partition's views also hold its mean register clock arrival behind the clock pin (``build/llr_part/views/llr_part_CORNER.clock``), which the top's tree is balanced to.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - 
     - base
     - final
   * - de-randomizer
     - none
     - ``keystream`` and ``keystream_jump`` in each partition (``derandomizer.rst``)
   * - partition registers
     - words 0x008 to 0x0FF answer DECERR
     - ``KEY_POLYNOMIAL`` (0x008), ``KEY_SEED`` (0x009), ``KEY_STATUS`` (0x00A); DECERR from 0x00B; ``CAPABILITY`` bit 8 set
   * - key setup
     - 
     - stop the channel's retries (``STATUS`` bit 8 clear), write ``KEY_POLYNOMIAL`` and ``KEY_SEED``, poll ``KEY_STATUS`` bit 0 until it clears, resume
   * - partition cells
     - 27,069 synthesized
     - 32,590 synthesized (19% more)
   * - partition utilization
     - 46.7% of the core less macros
     - 54.98% in the same outline
   * - partition abstract
     - obstruction on M1 to M6 from 0.133 to 106.812 um
     - obstruction on M1 to M6 from 0.853 to 106.812 um: the final partition is routed with its margins closed, so the top's channels keep their tracks (``runs/peniche_llr/final_edge.rst``)

Both revisions keep the outline, the pins, the SRAMs and their places, and the bumps. With ``KEY_POLYNOMIAL`` at its reset value of 0 the final revision behaves like the base, cycle for cycle, apart from its registers.

Open items
----------

The README's first lines and ``signoff/pending`` list every check that is not yet met, with its figure and the run that measured it. In release 1.1 (``make signoff`` of commit 3ad23d1) that is the base partition's utilization alone. Flat timing across both levels passes on both revisions at SS and FF in ``func`` and ``shift``: setup +13.8 ps and hold +3.2 ps on the base, setup +1.3 ps (``rb_ready`` into the rebuild FIFO) and hold +3.7 ps on the final revision. A chip that times the block flat can take the port budgets of ``constraints/peniche_llr.func.sdc`` as written. The partition's south budgets leave the south strip 200 ps on the sequencer and feedback interfaces and 150 ps on the LLR interface (``doc/spec.rst``, port budgets); a chip that places the pins otherwise can take those budgets back. Each partition input pin of the top must stay within the boundary slew of 60 ps at SS that the partition's views were written with (``scripts/checks/boundary_slew.sh``).
