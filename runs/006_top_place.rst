Run 006: first placement of the top
===================================

The top was placed on the L outline with views of the placed partitions
(``make -f flow/top.mk top-abstracts top-place``, commit 7212c90). The die is
493.074 by 339.12 um, the notch starts at x = 295.812 and y = 169.56 um, and
the channels are 10.0 um with an 11.88 um spine.

======================  ===========
figure                  value
======================  ===========
top cells, taps aside   7,102
cell area               1,011.6 um2
setup WNS at SS         -134.9 ps
setup TNS at SS         -691 ps
hold WNS at SS          +39.9 ps
global route overflow   0 (scratch run)
======================  ===========

Every failing path is in the output stages: from ``m_flow_tready`` and
``m_fused_tready`` (400 ps input budget) through about six logic levels to the
output buffers' ready and count registers, placed about 150 um from their
south-edge ports, and the reset gating of ``m_*_tvalid`` through a buffer tree,
about 60 ps over its 450 ps budget. Timing-driven global placement aborts in
OpenSTA on this top, so it is off. The fix belongs in the RTL: a registered
ready at the output ports with one or two levels after it, and a local copy of
the synchronized reset for the handshake gating. The placed top has no scan
flops yet. The partition views are placement-stage estimates.
