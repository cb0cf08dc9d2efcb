Integration notes
=================

This page tells you what the SoC must provide around Gossan-ZFB and what you
receive with it. The ports and registers are in :doc:`interface`.

Clock and port timing
---------------------

The block takes ``clk`` at 1.0 GHz on its west edge and makes ``axil_clk``
itself. Its port budgets (400 ps input delay on the pixel streams, 450 ps
output delay on the fused output, the flow-and-weight word and ``axil_phase``,
800 ps each way on AXI4-Lite) count from the mean arrival of the clock at the
block's port registers, not from the ``clk`` pin. That arrival is the block's
insertion delay, about 460 ps by the plan: the H-tree to a partition tap and
the partition's tree to its port registers.

You must therefore clock the SoC flops that drive and sample these ports with
the same latency, within the block's clock-tree skew. A SoC flop clocked at the
``clk`` pin would see the block's outputs about 460 ps late and would change
the block's inputs that much before the block samples them, which breaks hold.
The measured insertion delay at SS and FF is given in the README with the run
that measured it. Use those figures as the SoC's latency target for its flops
on these ports.

The AXI4-Lite ports are timed against ``axil_clk``. You have no ``axil_clk``
pin: clock the master on ``clk`` and let it move only at the end of a cycle in
which ``axil_phase`` is 1.

Resets
------

``rst_n`` and ``axil_aresetn`` may be asserted at any time, asynchronously, and
released at any time. The block synchronizes both. The first frame after a
core reset loads the registers as they stand, so at power-up release
``axil_aresetn`` first and write the settings before the first start of frame.
A frame that starts while the AXI4-Lite domain is still in reset, or before it
has left reset, would otherwise load registers that have not been cleared yet. Keep the read clients
running across a core reset: the block re-pairs the two streams by their frame
numbers, so each client must send the two-bit frame number with its start of
frame, and both clients must give one scene the same number.

Power
-----

The block is fed only at its bumps, 16 um pads on a 50 um grid for each rail,
through a mesh on M8 and M9. The static drop is within 2.5% in the top and
0.5% in each partition at the SRAM powers of 4 mW for each 256x128 and 1 mW
for each 64x21.

Nothing of the block routes over the notch in the northeast corner, which is
free for the noise-reduction block on every layer, power included.

Scan
----

``scan_in[11:0]`` and ``scan_out[11:0]`` carry twelve chains, two for each
partition and two for the top, at 100 MHz. The top's ``axil_clk`` chain shifts
at half that rate. Hold ``scan_en`` at 0 in functional operation.
