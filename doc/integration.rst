Integration notes
=================

Salween-PRC is delivered as the top level ``prc_top`` with eight copies of the
hardened slice ``prc_slice`` inside. These notes say what the chip around it must
provide and what it may rely on.

Stream sources
--------------

- The fronthaul termination sends a slot's CONFIG after the previous slot's first
  SYMBOL, and each OFDM symbol as one SYMBOL packet that starts at PRB 0 and
  covers the carrier's PRBs (273 for a 100 MHz carrier at 30 kHz).
- For full rate, the layer source presents both beats of a subcarrier in
  consecutive cycles. It may start a subcarrier in any cycle; the design takes
  it in its next window, so the source never needs to know the frame phase.
- The SRS estimator may send a slot's SRS packets before that slot's CONFIG
  arrives; they wait. It must not assume that ``coef_ready`` stays high inside a
  packet.
- Both ready outputs are register outputs, and both streams are budgeted at the
  specification's port delays (410 ps for the layer stream, 510 ps for the
  coefficient stream).

IFFT side
---------

Slice N drives ``antN_valid``, ``antN_first`` and ``antN_data`` from its north
edge, and the top continues each pin straight north at the same horizontal
position. Within a bus the pins run in antenna order from the west:
``antN_valid`` and ``antN_first`` first, then ``antN_data`` from bit 0 (antenna
8N, I) to bit 63 (antenna 8N+7 in the second half of each beat, Q). The exact
pin coordinates are in the top's LEF view. All 64 antennas carry a subcarrier in
the same cycles, and the IFFT chains need no alignment of their own.

Reset
-----

``rst_n`` must be held low for at least 16 cycles. The design discards all
traffic in flight, and the first symbol after a reset starts with
``antN_first``. Weight sets are unconfigured after a reset, so symbols leave as
zeros until a slot's CONFIG, its SRS packets and a slot start have gone through.

Power
-----

The chip grid feeds the top's M7 straps where its M8 straps cross them. The M8
straps run east to west across the whole die, every 24 um for each net, with
VDD at y = 6 + 24k um from the die's south edge and VSS 12 um above each. The
top's M7 straps run north to south every 12 um for each net, VDD at 2.728 um
from each slice's west edge and VSS 6 um east of it, so every slice sees the
same landing points. The top uses
1.5% and the slice 1.0% of the supply for static drop, at 3 mW for each SRAM.

Clock
-----

``clk`` enters at the middle of the die's south edge. The design has one clock
domain and nothing asynchronous. In scan shift the clock runs at 10 ns with
``scan_en`` high; chain i of slice n is on ``scan_in[4n+i]`` and
``scan_out[4n+i]``, and the top's own chains on bits 35 to 32.
