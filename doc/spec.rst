Larch-LSF specification
=======================

Larch-LSF is the light-spread backlight field reconstructor of a 4K mini-LED
TV SoC. It computes the backlight field of a 3840 x 2160 panel from the 12-bit
levels of its 64 x 36 zones, in ASAP7 at 1.0 GHz at the SS corner. Four copies
of one hardened partition, ``lsf_stripe``, each compute the field of one
960-column stripe. The top level, ``larch_lsf``, holds the four stripes and
the spine, ``lsf_spine``, which receives levels and configuration, sequences
the stripes, returns the four field streams and runs memory BIST. The ports,
packets and registers are specified in the interface document.

Function
--------

A zone is 60 x 60 pixels. Zone column x covers pixel columns 60x to 60x+59 and
zone row y covers lines 60y to 60y+59. Stripe S covers pixel columns 960S to
960S+959, which are zone columns 16S to 16S+15.

Window
~~~~~~

The field of pixel (px, py) is computed over a window of 4 x 4 zones, the four
zone columns and the four zone rows whose centres are nearest the pixel. With
floor division,

.. code-block:: text

   ix = floor((px - 30) / 60)      x0 = ix - 1      dx = px - 30 - 60 ix
   iy = floor((py - 30) / 60)      y0 = iy - 1      dy = py - 30 - 60 iy

The window holds zone columns x0 to x0+3 and zone rows y0 to y0+3. Window zone
j = 4 wy + wx (wx and wy from 0 to 3) is zone (x0+wx, y0+wy). The window moves
by one zone column when px passes 30 modulo 60. In stripe S, x0 runs from
16S-2 to 16S+14, so a stripe reads zone columns 16S-2 to 16S+17.

The sub-pixel position is p = 8 sy + sx with sx = floor(2 dx / 15) and sy =
floor(2 dy / 15), so that each of the 8 x 8 positions is 7.5 pixels wide.

Levels
~~~~~~

L(j) is the level of window zone j, or 0 where the zone lies outside the panel
(x below 0 or over 63, y below 0 or over 35).

Kernels and tile tables
~~~~~~~~~~~~~~~~~~~~~~~

There are 24 calibrated kernels on a grid of 6 tile columns by 4 tile rows,
kernel k = 6r + c. Each kernel has one 128-bit word for each sub-pixel
position p, and tap j of the word (bits 8j+7 to 8j) is the 8-bit unsigned
weight of window zone j at that position.

The column table gives each zone column x a tile column C(x) and a weight
W(x), and the row table gives each zone row y a tile row R(y). For window zone
j, the tables are read at the zone clamped into the panel:

.. code-block:: text

   xc = min(max(x, 0), 63)        yc = min(max(y, 0), 35)
   c  = min(C(xc), 4)             w  = min(W(xc), 16)          r = R(yc)
   a  = 6 r + c                   b  = a + 1
   A  = tap j of kernel a at p    B  = tap j of kernel b at p
   T(j) = (A (16 - w) + B w + 8) >> 4

T(j) is an 8-bit blended tap.

Normalization
~~~~~~~~~~~~~

.. code-block:: text

   sum = L(0) T(0) + ... + L(15) T(15)                       (24 bits)
   F   = min(16383, sum)                                     if sh = 0
   F   = min(16383, (sum + 2^(sh-1)) >> sh)                  if sh > 0

sh is the 4-bit normalization shift, and F is the 14-bit field word.

Table rules
~~~~~~~~~~~

A legal column table has C(x) from 0 to 4 and W(x) from 0 to 16, adjacent
entries whose C differs by 0 or 1, and at least 4 zone columns between two
changes of C (a change at x means C(x) differs from C(x-1)). A legal row table
has adjacent entries whose R differs by 0 or 1 and at least 4 zone rows between
two changes. With legal tables a window sees at most two tile columns and two
tile rows. Illegal tables give the same function as written above; they cost
read cycles and set an error bit.

Kernel storage
~~~~~~~~~~~~~~

Kernel k = 6r + c is stored in kernel macro m = (c + 3r) mod 6 at address
64r + p. Macro m holds one kernel of each tile row. A legal window needs tile
columns c to c+2 at most, in tile rows r and r+1 at most, and these six kernels
fall on six different macros, so every pixel reads its kernels in one cycle.

An illegal table can put up to four kernels of one window in one macro, one
for each tile row. The arbiter then reads in rounds, as many as the busiest
macro needs (at most four). Round t reads, in each macro, the t-th of its
needed tile rows in ascending order.

Level storage
~~~~~~~~~~~~~

A level word holds the levels of four zone columns 4g to 4g+3 of one zone row
(column group g), level of column 4g+k in bits 12k+11 to 12k. Stripe S stores
the six column groups 4S-1 to 4S+4 of every zone row, at address 6y + (g - 4S
+ 1), 216 words in each level buffer. Groups -1 and 16 lie outside the panel,
are never written and read as level 0.
