Lignite-EIS specification
=========================

Lignite-EIS warps each camera frame so that it looks as if the drone had held
still and the lens were the output's virtual lens. The engine reads a source
plane and a table of gyro quaternions from memory over a 256-bit AXI4 master,
computes for every output sample the source position that it shows, filters a
4x4 Catmull-Rom window around that position and writes the output plane back
over the same port. Registers sit on APB.

The design has two levels. ``eis_tile`` computes and filters output samples and
is hardened once and placed eight times. ``eis_top`` holds the eight tiles, the
17 SRAMs, the attitude unit, the memory and register interfaces and the
ISP-to-encoder through-bus. The core clock ``clk`` runs at 1.125 GHz
(0.888 ns). The bit-exact reference model in ``model/`` implements every
formula below and is the final word where a sentence here is unclear.

Jobs, strips and blocks
-----------------------

One job processes one plane of one frame. Software writes the job parameters
into the shadow registers and sets ``CTRL.START``. A 4:2:0 frame is three jobs,
one for each plane, with the chroma planes' centres and scales set for half
resolution.

The output plane is cut into strips of 8 rows. Each tile owns a segment of the
output width given in blocks of 16 columns by its ``SEG_START`` and
``SEG_LEN`` registers, and walks its segment of each strip block by block, west
to east, in raster order inside a block (16 columns by 8 rows). A tile with
``SEG_LEN`` = 0 skips every strip. Samples that lie at or beyond
``DST_WIDTH`` or ``DST_HEIGHT`` are neither computed nor written. Segments of
different tiles must not overlap. Software is responsible for that, and an
overlap writes the shared blocks twice with equal data.

For strip ``n`` the attitude unit computes 8 rotation matrices, one for each
output row ``y = 8n + r`` (r = 0 to 7), and broadcasts them to every tile. Each
tile keeps two matrix sets, so that strip n+1's matrices load while strip n
runs. A strip starts in all tiles together, once every tile has finished the
previous strip and the next set is loaded.

Number formats
--------------

Every multiply in the coordinate pipeline and the attitude unit takes two
16-bit two's-complement operands and is rounded half up at the result's binary
point and saturated to 16 bits:

.. code-block:: text

   mul(a, b, s) = sat16((a * b + 2^(s-1)) >> s)      (>> is arithmetic)
   sat16(v)     = min(max(v, -32768), 32767)

Sums are formed at full width and saturated to 16 bits (``add``), unless a
wider result is stated.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - normalized coordinates, rays, radii, polynomial values, matrix entries,
       quaternion components, lens coefficients (k1, k2, a1, a2, a3)
     - Q1.14 signed (1.0 = 16384)
     - range -2.0 to +1.99994
   * - output centre ``OUT_CX``, ``OUT_CY``
     - Q13.2 unsigned, 15 bits
     - in output samples
   * - scales ``KX``, ``KY``
     - 16-bit unsigned, value = KX / 2^23
     - normalized units per output sample
   * - source focal length ``FS``
     - Q12.3 signed
     - in source samples
   * - source centre ``SRC_CX``, ``SRC_CY`` and source positions
     - 18 bits unsigned, 5 fraction bits (Q13.5)
     - 0 to 8191 31/32
   * - samples
     - 10 bits unsigned, stored in 16-bit little-endian containers
     - upper 6 bits of a container are written 0 and ignored on read
   * - filter taps
     - 9 bits signed, value = c / 128
     - 32 phases

The multiplies use ``s = 14`` unless stated otherwise.

``KX`` and ``KY`` enter ``mul(dx, KX, 11)`` and ``mul(dy, KY, 11)`` as
unsigned values (0 to 65535), so these two multiplies take a 17-bit signed
operand. Every other multiply operand is 16-bit two's complement, and a
product that is subtracted in the Hamilton product is negated at full width
before the single saturation. In the attitude unit the clamp past the end
applies only when ``t >> 16`` exceeds ``GYRO_COUNT - 2``.

Coordinate pipeline
-------------------

For an output sample at column ``x`` and row ``y`` (integers), with the
matrix ``M`` of row ``y``:

.. code-block:: text

   # normalize
   dx = 4*x - OUT_CX                     (Q13.2, fits 16 bits signed)
   dy = 4*y - OUT_CY
   xo = mul(dx, KX, 11)                  (Q13.2 * 2^-23 -> Q1.14)
   yo = mul(dy, KY, 11)

   # radius
   R  = add(mul(xo, xo), mul(yo, yo))

   # virtual-lens inversion, two iterations from s = 1.0
   s = 16384
   repeat 2:
       t  = mul(s, s)
       u  = mul(t, R)
       u2 = mul(u, u)
       p  = add(16384, mul(K1, u), mul(K2, u2))      (three-term sum, one saturation)
       sp = mul(s, p)
       d  = sat16(32768 - sp)
       s  = mul(s, d)

   # undistorted ray
   xu = mul(xo, s)
   yu = mul(yo, s)

   # rotate
   X = add(mul(m00, xu), mul(m01, yu), m02)
   Y = add(mul(m10, xu), mul(m11, yu), m12)
   Z = add(mul(m20, xu), mul(m21, yu), m22)

   # project
   zc = min(max(Z, 8192), 32767)         (Z clamped to 0.5 .. 1.99994)
   w  = RECIP_SEED[zc >> 10]             (index 8 to 31)
   repeat 2:
       zw = mul(zc, w)
       e  = sat16(32768 - zw)
       w  = mul(w, e)
   u = mul(X, w)
   v = mul(Y, w)

   # fisheye forward polynomial (Horner)
   rho = add(mul(u, u), mul(v, v))
   h   = mul(A3, rho)
   h   = mul(add(A2, h), rho)
   h   = mul(add(A1, h), rho)
   q   = add(16384, h)
   uf  = mul(u, q)
   vf  = mul(v, q)

   # source position
   px  = sat19((uf * FS + 2^11) >> 12)   (Q1.14 * Q12.3 -> 5 fraction bits, 19 bits signed)
   py  = sat19((vf * FS + 2^11) >> 12)
   pos_x = min(max(px + SRC_CX, 0), 2^18 - 1)
   pos_y = min(max(py + SRC_CY, 0), 2^18 - 1)

``RECIP_SEED[i] = min(32767, round(2^28 / ((i + 0.5) * 2^10)))`` for
i = 8 to 31, with round half up. ``sat19`` saturates to -2^18 .. 2^18 - 1.
``add`` of three terms saturates once, after the full-width sum. The pipeline
holds 41 multiplies, and its longest dependent chain is 27 of them.

Bicubic filter
--------------

The position's integer part ``ix = pos_x >> 5``, ``iy = pos_y >> 5`` selects
the 4x4 window at columns ``ix-1 .. ix+2`` and rows ``iy-1 .. iy+2``, and its
fraction ``fx = pos_x & 31``, ``fy = pos_y & 31`` the phase. A window column
is clamped to ``0 .. SRC_WIDTH-1`` and a row to ``0 .. SRC_HEIGHT-1``, so a tap
outside the plane takes the nearest edge sample.

The Catmull-Rom taps of phase ``f`` (t = f / 32) are:

.. code-block:: text

   w0 = (-t^3 + 2t^2 - t) / 2
   w1 = ( 3t^3 - 5t^2 + 2) / 2
   w2 = (-3t^3 + 4t^2 + t) / 2
   w3 = ( t^3 - t^2) / 2
   c_i = round(128 * w_i)          (round half away from zero)
   c1 += 128 - (c0 + c1 + c2 + c3) (so that every phase sums to 128)

The table is a constant of the RTL and the model (``model/eis_model.py``
writes it). The filter first applies the horizontal taps to each window row,
then the vertical taps to the four row results:

.. code-block:: text

   h_j = sum_i cx_i * S[j][i]                   (j = 0..3, full width, signed)
   o   = (sum_j cy_j * h_j + 2^13) >> 14        (round half up)
   out = min(max(o, 0), 1023)

Attitude unit
-------------

The gyro table holds ``GYRO_COUNT`` (2 to 128) quaternions, one 64-bit word
each, ``w`` in bits 15:0, ``x`` in 31:16, ``y`` in 47:32 and ``z`` in 63:48,
all Q1.14. Entry ``i`` is the attitude at table position ``i``. For output row
``y``:

.. code-block:: text

   t  = y * ROW_STEP + ROW_OFFSET        (ROW_STEP Q0.16 unsigned, ROW_OFFSET Q8.16 unsigned, t Q16.16)
   i  = min(t >> 16, GYRO_COUNT - 2)
   f  = (t >> 2) & 16383                 (Q1.14, 0 when t >> 16 was clamped past the end: f = 16383)
   a  = q[i], b = q[i+1]
   dot = add(mul(aw,bw), mul(ax,bx), mul(ay,by), mul(az,bz))
   if dot < 0: b = -b                    (each component; -(-32768) saturates to 32767)
   c  = a + mul(f, sat16(b - a))         (each component, add saturates)
   n  = add(mul(cw,cw), mul(cx,cx), mul(cy,cy), mul(cz,cz))
   g  = 16384
   repeat 2:
       g2 = mul(g, g)
       nh = mul(n, g2, 15)                   (n g^2 / 2)
       g  = mul(g, sat16(24576 - nh))        (g * (1.5 - n g^2 / 2))
   c  = mul(c, g)                        (each component)
   r  = c (x) CAM_Q                      (Hamilton product, each component a 4-term add)
   M  = matrix(r)

The clamp past the end sets ``i = GYRO_COUNT - 2`` and ``f = 16383``. With
``r = (w, x, y, z)``, ``matrix`` forms the nine products ``xx yy zz xy xz yz
wx wy wz`` with ``mul`` and then:

.. code-block:: text

   m00 = 16384 - 2(yy + zz)   m01 = 2(xy - wz)           m02 = 2(xz + wy)
   m10 = 2(xy + wz)           m11 = 16384 - 2(xx + zz)   m12 = 2(yz - wx)
   m20 = 2(xz - wy)           m21 = 2(yz + wx)           m22 = 16384 - 2(xx + yy)

each formed at full width and saturated once. The Hamilton product is

.. code-block:: text

   rw = aw bw - ax bx - ay by - az bz
   rx = aw bx + ax bw + ay bz - az by
   ry = aw by - ax bz + ay bw + az bx
   rz = aw bz + ax by - ay bx + az bw

with ``a = c``, ``b = CAM_Q``, each product a ``mul`` and each sum saturated
once.

Tile cache
----------

Each tile has a private read-only cache in the top, two 256x64 SRAM banks.
A word holds 4 samples of one source row (sample ``k`` of the word in bits
``16k+9 .. 16k``). A line is 16 samples by 4 rows, one AXI beat per row and
16 words. Word column ``wc = col >> 2`` goes to bank ``wc & 1``. The cache
holds 32 lines, direct-mapped:

.. code-block:: text

   line_col = col >> 4            line_row = row >> 2
   set      = {line_row[2:0], line_col[1:0]}        (5 bits)
   tag      = {line_row >> 3, line_col >> 2}
   bank address = {set, row[1:0], wc[1]}           (8 bits)

A window row spans at most two words, one in each bank, so a tile reads one
window row a cycle and a window in 4 cycles. The at most 2x2 lines that one
window touches always fall in different sets.

A refill of line (line_col, line_row) reads the 4 source rows
``4*line_row + k`` (k = 0..3), each clamped to ``SRC_HEIGHT - 1``, as four
single-beat reads of 32 bytes at
``SRC_ADDR + row * SRC_STRIDE + 32 * line_col``.

Tag lookup sits between the coordinate pipeline and a position queue of 64
entries. Each set holds its tag, a valid bit, a pending bit (fill in flight)
and the sequence number of its last queued user. A lookup that misses on a set
whose last user has retired sends a refill request, marks the set pending
with the new tag and enqueues the sample. A lookup whose set holds another
line that a queued sample still needs stalls until that sample has retired.
The filter end of the queue waits until every line of the head's window is
valid. Each set therefore has at most one fill outstanding, and a set is never
refilled under a queued user.

The job parameters that the top broadcasts at job start invalidate every line
of the tile's cache, so a job never hits a line of the previous plane. The top
broadcasts them only while no fill is outstanding.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.888 ns
     - core, tiles, SRAMs, AXI, through-bus
   * - ``pclk``
     - 5.0 ns
     - APB slave, asynchronous to ``clk``

``rst_n`` and ``presetn`` are synchronous and active low. ``rst_n`` is
registered at the west edge, once more in the spine and once in each tile.
The through-bus has no reset and keeps passing words while ``rst_n`` is low.

Throughput and sizes
--------------------

A tile retires one sample every ``CYCLES_PER_SAMPLE`` cycles (4, set in
``eis_pkg``), so the eight tiles give 2 samples a cycle, 2.25 Gsample/s at
1.125 GHz. A 5.3K 4:2:0 stream at 60 frames a second needs
5312 x 2988 x 1.5 x 60 = 1.43 Gsample/s, which is 1.272 samples a cycle. The
margin of 57% covers refills at the fisheye edge, where neighbouring output
samples move up to about 1.7 source columns apart.

The position queue holds 64 samples, 256 cycles of lookahead at 4 cycles a
sample. A refill takes at most 200 cycles in the NoC, about 30 cycles inside
the engine (request through the spine, round robin, four reads, the R FIFO,
the fill bus and the bank writes), and waits at most 28 cycles for the other
seven tiles' reads in the round robin, 258 in all. The queue therefore hides
nearly every refill. A tile stalls only where one window needs several new
lines at once.

The coordinate pipeline shares ceil(41 / 4) = 11 multipliers. A plain
16 x 16 product takes about 970 ps at SS, so each multiplier has four register
stages: operand select with Booth recoding, a carry-save tree, the final add
with rounding and saturation, and the addend with its saturation. One of the
11 takes the 17-bit unsigned scales and the 19-bit source-position products.
The pipeline's latency is 103 cycles, so up to 26 samples are in flight, and
the skid FIFO behind it holds 28.

Floorplan
---------

Both floorplans are built from a few constants in the flow's settings
(``flow/eis_tile/setup.tcl`` and ``flow/eis_top/setup.tcl``) on the kit's
grid of 0.270 um rows and 0.054 um sites. Every size in this section follows
from those constants, unless a run is named.

The tile's outline is fixed on that grid rather than sized from its
utilization. The tile synthesizes to about 42,000 cells rather than the
25,000 first estimated, so its area is 1.7 times the first estimate, and its
shape is chosen so that the top stays at 3:2.

.. list-table:: Tile outline
   :header-rows: 1

   * - item
     - derivation
     - size
   * - die
     - 2,056 sites by 444 rows
     - 111.024 x 119.880 um
   * - core
     - die less 1.08 um (20 sites, 4 rows) on each side
     - 108.864 x 117.720 um, 12,815 um2
   * - starting utilization
     - cell area of the scan netlist over the core, before the taps (run
       ``tile-4``), which the floorplan holds within 55 to 61%
     - 58.2%, about 7,460 um2
   * - final utilization
     - 8,164 um2 of cells in the final tile of run ``tile-7`` over the core
     - 63.7%

The global placer works to a density of 0.62, and taps stand every 25 um.

The tile's pins lie on M5 only, along the south edge that faces the spine,
each 0.024 x 0.192 um on an M5 track. Because every pin is on one layer, one
shift of the tile's origin puts every pin on a track of the top, in R0 as in
R180. Pins stand 0.144 um (three tracks) apart. The cache group sits over
its bank pair's channel, a quarter of the width from the west end, and the
other groups share the east half from 52% of the width with equal gaps of
9.072 um, leaving 11.3 um free at the east end. The positions below are
for a tile in R0. A south tile in R180 has its pin at 111.024 um less x.

.. list-table:: Tile pins on the south edge
   :header-rows: 1

   * - group
     - ports
     - pins
     - x (um)
   * - cache
     - ``rf_*``, ``fd_*``, ``rd_*``
     - 180
     - 14.8 to 40.6, around the bank channel at 27.8
   * - broadcast
     - ``bc_*``
     - 41
     - 57.7 to 63.5
   * - output
     - ``out_*``
     - 38
     - 72.7 to 78.0
   * - control
     - ``tile_id*``, ``clk``, ``rst_n``, ``ctl_*``
     - 8
     - 87.2 to 88.2, ``clk`` at 87.2
   * - scan
     - ``scan_*``
     - 17
     - 97.5 to 99.8

The top's die follows from the tile:

.. list-table:: Top outline
   :header-rows: 1

   * - dimension
     - derivation
     - size
   * - west column
     - 30 um on the site grid (556 sites)
     - 30.024 um
   * - width
     - west column + 4 tiles x 111.024 um + 3 channels x 6 um, rounded up to
       the site grid
     - 492.156 um
   * - spine
     - 88 um on the row grid (326 rows)
     - 88.020 um
   * - height
     - 2 tile rows x 119.880 um + spine (1,214 rows)
     - 327.780 um
   * - ratio
     - width / height
     - 1.50
   * - area
     - width x height
     - 161,319 um2

Tiles 0 to 3 sit along the north edge at y = 207.900 um and tiles 4 to 7
along the south edge at y = 0, turned R180, so that all pins face the spine.
The column pitch is 117.024 um, so column n starts at x = 30.024 + 117.024n.
The channels between tiles are 6 um, half the 12 um allowed, and hold no
rows, so they stay plain.

Each tile's two cache banks (16.72 x 42.00 um) sit in the SRAM row at y =
142.89 to 184.89 um, centred in the spine. The north tile's pair takes the
west half of its column and the south tile's pair the east half, each
centred under its tile's cache pins. The two banks of a pair face each other
across an 8 um channel that holds the tile's cache port. A bank's signal
pins lie on its west edge on M4, so the west bank is turned MY and the east
bank stays R0. The south tile's pin order is mirrored, so its odd bank goes
west. A pair is 41.44 um wide, and the four banks of a column take 82.88 um
of its 117.024 um. The spine between the pairs is 14.07 um wide inside a
column, where the clock tap sits, and 20.07 um between columns.

.. list-table:: Columns (x in um)
   :header-rows: 1

   * - column
     - tiles
     - tile west edge
     - north pair's channel
     - south pair's channel
     - clock tap
   * - 0
     - 0 and 4
     - 30.0
     - 57.8
     - 113.3
     - 85.5
   * - 1
     - 1 and 5
     - 147.0
     - 174.8
     - 230.3
     - 202.6
   * - 2
     - 2 and 6
     - 264.1
     - 291.8
     - 347.3
     - 319.6
   * - 3
     - 3 and 7
     - 381.1
     - 408.9
     - 464.4
     - 436.6

The gyro table's SRAM (16.72 x 21.60 um, R0) sits in the west column's north
corner, with its lower-left corner at (13.304, 305.180) um. Its pins lie on
its west edge and face the 13.3 um of the column west of it. It stays 1 um
inside the die, because ``place_macro`` may move a macro a little to put its
pins on the top's tracks. The positions above are the ones
that ``flow/eis_top/macros.tcl`` computes before that move.

Every macro has a halo of 1 um, around which the rows are cut. That leaves
two logic strips of 21.01 um of rows between the SRAM row and the tiles, a 6
um strip in each bank channel, and the west column at full height. The rows
on the die's north and south edges are removed as well, since their rails
would lie half outside the die. The top's rows then cover about 35,600 um2:
9,190 um2 in the west column, 9,810 um2 in each logic strip and 6,830 um2
around the SRAMs. The global placer works to a density of 0.50, since at
0.60 it diverged. The sign-off of run ``top-8`` reads 12,223 um2 of cell
area, about 34% of those rows.

The west column takes the interface logic next to its pins: the AXI master,
fill engine, write combiner, APB slave, job control and the attitude unit
with the gyro table. No fence holds these units. In run ``top-9p3`` the
placer kept them near the spine, in the west column and at the spine's west
end, and filled 28.9% of the west column's rows.

The two through-bus stages are fenced in exclusive regions 12 um wide, at
one and two thirds of the width (x = 164.05 and 328.10 um). The first stage
takes the south logic strip (y = 120.88 to 141.89 um) and the second the
north one (y = 185.89 to 206.90 um). A fence holds one stage's 273 flops and
its clock gate, about 100 um2 of its 252 um2 at the smallest scan flop. Each
segment of the bus spans 164 um in x. The first and last segments also climb
up to 66 um between a pin and its strip, and the middle one crosses the SRAM
row (44 to 86 um), so the longest bit runs about 250 um between two stages.

Top pins
~~~~~~~~

``flow/eis_top/pins.tcl`` places every signal pin of the top on a computed
M4 track, as a rectangle of 0.084 x 0.024 um at the die edge (the layer's
minimum area at its width). The top's grid has no M4 strap, and M6 is left
to the power straps, which reach both die edges. Each pin stands on one of
the three middle M4 tracks of a row, clear of the M4 pads of the rails' via
stacks. A band with one pin a row uses the middle track, and a band with two
uses the tracks either side of it, 0.096 um apart. Every pin's centre lies
at least 0.066 um from its row's edge, against the 0.048 um (width and
spacing) that the script requires. The AXI and APB bands take two pins a row
against the spine, at nine tenths full, so a band of N pins is ceil(N / 1.8)
rows high. Within a band, the single-bit ports stand nearest the logic and
then the buses from the widest, each in bit order.

.. list-table:: Top pin bands
   :header-rows: 1

   * - ports
     - pins
     - edge
     - y (um)
     - rows, pins a row
     - slots used
   * - ``axi_r*``, ``axi_ar*``, ``apb_*``, ``pclk``, ``presetn``, ``irq``
     - 408
     - west
     - 208.0 to 269.1
     - 227, 2
     - 90%
   * - ``isp_valid``, ``isp_data`` in two halves with ``clk`` (163.50) and
       ``rst_n`` (164.03) between them
     - 275
     - west
     - 120.0 to 207.8
     - 326, 1
     - 84%
   * - ``scan_*``, ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 377
     - west
     - 63.3 to 119.8
     - 210, 2
     - 90%
   * - ``enc_data``, ``enc_valid``
     - 273
     - east
     - 120.0 to 207.8
     - 326, 1
     - 84%

The pins of the two-a-row bands average 0.150 um apart and those of the
spine's bands 0.32 um. The through-bus output keeps the input's bit order,
with ``isp_valid`` at the south end beside the first stage's strip and
``enc_valid`` at the north end beside the second's. ``clk`` stands 0.39 um
below the spine's centre line, where the clock trunk starts.

This placement was judged in run ``top-9p3`` up to global routing only. Its
1,060 west pins span 63.3 to 269.1 um with at most 68 in any 10 um, none
lies within spacing of a strap, and the global route ended without overflow.
Its misses after repair (setup -16.1 ps, hold -42.5 ps) are not at the pins.
That run was not routed in detail, so its pins have no routing, DRC or LVS
figures. The Integration notes, section Outline and pins, give the pins as
this script placed them in the floorplan of run ``top-9a``.

Power grid
~~~~~~~~~~

Both grids carry rails on M1 with an M2 twin on every row, which lands the
vias to M5. Pitches below are per rail, the distance between two straps of
the same net. The share is the part of the layer's width that the straps of
both rails take.

.. list-table:: Power straps
   :header-rows: 1

   * - layer
     - direction
     - top
     - top share
     - tile
     - tile share
   * - M5
     - vertical
     - 0.120 um every 5.4 um
     - 4.4%
     - 0.120 um every 5.4 um, rails 0.072 um apart
     - 4.4%
   * - M6
     - horizontal
     - 0.288 um every 10.8 um
     - 5.3%
     - 0.288 um every 5.4 um, rails 0.096 um apart, supply pins
     - 10.7%
   * - M7
     - vertical
     - 0.544 um every 10.8 um
     - 10.1%
     -
     -
   * - M8
     - horizontal
     - 1.6 um every 21.6 um
     - 14.8%
     -
     -
   * - M9
     - vertical
     - 1.6 um every 21.6 um
     - 14.8%
     -
     -

In the top the two rails of a layer alternate half a pitch apart. M5 and M6
run only in the west column and the spine, and M5 crosses the SRAMs to reach
their M4 supply pins. The tiles' M6 supply straps connect to the top's M7
straps above them, and M8 and M9 carry power alone. The Integration notes,
section Power, give the strap positions that the SoC connects to, and
section IR budget gives the drop that each level may take. With this grid,
run ``top-8`` drops 3.58% on ``VDD`` and 4.13% on ``VSS`` against the top's
2%, worst at the gyro table. At every bank the V5 arrays, which have room
for only two cuts where a 0.12 um M5 strap meets an M6 strap, take about a
third of the top's 14 mV. The run record "eis_top: static IR drop on a
centred supply model", section Proposed grid change, proposes M5 straps of
0.312 um and M8 and M9 straps of 2.0 um every 10.8 um, which the grid above
does not carry yet. The tile of run ``tile-7`` drops 0.53% on ``VDD`` and
0.50% on ``VSS`` against its 1%.

Clocking and timing budget
--------------------------

At 0.888 ns a stage has about 720 ps of logic at the SS corner, which is 888
ps less 27 ps of setup uncertainty, 44 ps of 5% late derate and about 100 ps
of flop clock-to-output and setup. Every path between units, between columns
of the spine and across the tile boundary is registered at both ends. The
SRAMs have typical-only timing views with a 10% derate and about 240 ps from
clock to output, so each bank's address and read data are registered beside
its pins.

The through-bus, the broadcast bus, the fill bus and the reset each get a
register stage per column or third of the width rather than a multicycle
path. No false or multicycle path is planned inside one clock domain. The
only exceptions are the APB handshake's crossings between ``pclk`` and
``clk``, which are bounded by a maximum delay.

Both levels count their port budgets from the mean arrival of ``clk`` at
their own registers. The top's tree therefore reaches each tile's ``clk``
pin one tile insertion delay ahead of the top's flops, so that the engine
keeps one mean arrival. The project's clock check holds both trees to these
targets at every corner. Insertion and skew are measured at the clock pins
of the level's own flops on ``clk``, the port registers among them:

.. list-table::
   :header-rows: 1

   * - item
     - target
     - reason
   * - skew within a level, over all its flops
     - 44 ps
     - 5% of the period. Port registers must keep this window around the
       mean that the port budgets count from, and between any two flops it
       bounds what the tree takes from the logic budget above and adds to
       hold repair
   * - tile insertion delay, mean of its flops
     - 300 ps
     - the tile's own limit, set when the trunk to the tiles was planned at
       about 200 ps. The trunk as built is longer (see Clock trees as
       built), so a tile aligned to a top mean of 500 ps has only about
       230 ps for its own tree
   * - top insertion delay, mean of its own flops
     - 500 ps
     - 5% derates on the unshared part of a boundary path's clock cost about
       10% of it, and half of the 100 ps left on the top's side of a boundary
       (about 300 ps used of 400 ps) allows 500 ps
   * - each tile's mean arrival against the top's mean
     - 10 ps
     - each level repairs hold for data that changes at its own mean, so the
       means may differ by no more than the 10 ps hold uncertainty

The other clock pins on ``clk`` are left out of these figures, because each
is held by a rule of its own. The check lists every kind that it leaves out,
with its count and its range of arrival.

.. list-table::
   :header-rows: 1

   * - clock pin
     - held by
   * - scan lockup latch (``scan_lockup_*``, ``DLLx1``), two per chain 0 to
       7 at the top, none in a tile
     - The sign-off's setup and hold in the ``shift`` mode, the only mode in
       which a latch carries data. The latch is transparent while its clock
       is low, so its data reaches the next flop half a shift period after
       the launching edge, and that flop may be clocked up to about 5 ns (half
       of 10 ns) away from the latch. The latch must close before new data
       from the flop ahead of it arrives, so it is clocked from the launching
       side (the exit latch from its tile's ``clk`` net), no later than that
       flop.
   * - clock gate (``eis_clock_gate``)
     - Its registers, which are measured behind it. A gate is a node of the
       tree, and the sign-off times its enable against its clock pin.
   * - SRAM ``clk`` pin, 17 at the top
     - The sign-off's timing of the address, write data and read data
       registers beside its pins, with the SRAM's own arrival. The tree
       clocks each SRAM ahead of the flops around it, which is the safe side
       for hold at its inputs and gives the read of about 240 ps more of the
       cycle. The clock stage aims at 120 ps ahead at SS.
   * - tile ``clk`` pin, 8 at the top
     - The alignment above, counted from the pin's arrival plus the tile's
       insertion from its tree's root.

The port budgets' reference in the constraints averages the 16 lockup
latches in with the top's flops. At 16 of about 19,600 pins, even 300 ps
early, they move it by less than 0.25 ps, so you can take the reference and
the top's insertion mean as one.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The top's clock stage (``flow/eis_top/clock.tcl``) builds ``clk`` from the
floorplan. A trunk of ``BUFx16f`` buffers runs from the ``clk`` pin on the
west edge along the die's centre line (y = 163.89 um) as a balanced tree,
and ends in one tap in the middle of each tile column, between its two bank
pairs. Every tap lies 437 um of wire from the port, so the four taps arrive
together without delay cells. The clock stage's notes give about 30 ps at SS
for a stage of 60 um, nearly all of it in the buffer, so the trunk has five
stages of up to 142 um. The trunk
nets and the tiles' branches are routed at the default width with twice the
spacing (rule ``clock_trunk``), and clock nets use M4 to M7. The kit's width
table allows on M4 and M5 only 1, 5, 9 and further steps of 4 times the
minimum width, so a double width is not drawn.

.. list-table:: Trunk, arrivals at the buffer outputs in run ``top-9c``
   :header-rows: 1

   * - buffer
     - x (um)
     - drives
     - SS (ps)
     - FF (ps)
   * - ``clock_root``
     - 2, beside the port
     - ``clock_lead``, 142 um
     - 40.8
     - 21.4
   * - ``clock_lead``
     - 144.0, between columns 0 and 1
     - ``clock_centre``, 117 um
     - 95.5
     - 60.1
   * - ``clock_centre``
     - 261.1, between columns 1 and 2
     - ``clock_west`` and ``clock_east``, 117 um each
     - 149.8
     - 95.4
   * - ``clock_west``, ``clock_east``
     - 144.0, 378.1
     - two column taps each, 58.5 um
     - 205
     - 132
   * - ``clock_column_0`` to ``clock_column_3``
     - 85.5, 202.6, 319.6, 436.6
     - the stretch's root
     - 240 to 245
     - 155 to 157

The three long stages (142, 117 and 117 um) take 54 to 55 ps each at SS,
0.39 to 0.47 ps per um of wire with the buffer, and the last one (58.5 um)
35 to 40 ps. Below each tap the stage builds the rest as follows:

- Each tile hangs on a ``BUFx12f`` of its own, 4 um north or south of the
  tap, about 72 um of wire from the tile's ``clk`` pin, fed from the
  trunk's half (``clock_west`` or ``clock_east``) ahead of the tap, so that
  the tap's own stage does not come on top of the tile's insertion delay.
  A tile's branch gets delay cells only if its pin arrival plus the tile's
  insertion delay comes more than 10 ps ahead of the registers' mean.
- Each tap also drives, through a ``BUFx12f``, the tree of its stretch of the
  spine, from the west edge of its north tile to that of the next one
  (117.024 um, the last one 111.06 um). The west column (x below 30.024 um)
  is a stretch of its own, whose root hangs on column 0's tap.
- Every sink of ``clk`` moves to the root of its stretch by its x. A clock
  gate whose registers lie in several stretches gets a copy in every other
  stretch that holds at least 4 of them, so that no gated branch crosses a
  column.
- The tree builder then builds each stretch's tree, the gated nets below it
  and the tree of ``pclk``. Registers more than 50 um from their leaf buffer
  get a buffer beside them. Each gate is hung at the level of its stretch's
  tree that brings its registers nearest the median arrival, and the groups
  still early get delay cells (``HB4xp67``, about 55 ps each at SS).
- Each SRAM hangs on a ``BUFx4`` beside its ``clk`` pin, fed from the tree
  about 120 ps ahead of the registers' mean at SS, and each exit lockup
  latch on a ``BUFx4`` from its tile's branch.

Run ``top-9c`` built this tree on the placement of run ``top-8`` and was
judged at the clock stage and at one global route with repair. The figures
below are at the clock stage, on wire parasitics estimated from the
placement, from the project's clock check, which takes the midpoint of the
early and late arrivals. After the global route and its repair, setup met
(WNS -0.0 ps) and hold missed by 27.0 ps at FF.

.. list-table:: Top clock tree at the clock stage, run ``top-9c``
   :header-rows: 1

   * - figure
     - target
     - SS
     - FF
   * - insertion, mean of the top's flops (ps)
     - 500
     - 501.1
     - 309.8
   * - skew over the top's flops (ps)
     - 44
     - 121.9
     - 81.6
   * - tiles' mean arrival against the top's mean (ps)
     - 10
     - -5.8 to +4.2
     - +11.4 to +16.9
   * - SRAM ``clk`` pins (ps)
     -
     - 427.7 to 490.0
     -

The tiles' ``clk`` pins are reached at 283.4 to 294.0 ps at SS (the stage's
own report, latest arrival), so the trunk takes more than half of the top's
500 ps. The tiles align at SS with the 229.6 ps that the tree of run
``tile-7`` takes from its root (Integration notes, section Insertion delay),
which leaves no room for a tile near its own 300 ps limit. The stage made 95
gate copies and 917 delay cells, and no tile branch needed delay. The SRAMs
lead the flops by about 73 ps at SS and 43 ps at FF.

On these estimates the tree still misses three targets. Skew is 121.9 ps at
SS and 81.6 ps at FF against 44 ps, and it lies inside the stretches, where
a few late gates (the read entries of ``u_axi``, with about 128 registers
each, and the fill gates of ``g_column[3]``) find no earlier tree net within
reach and the small gates that the tree builder leaves unbuffered come out
early. Insertion at SS is 1.1 ps over 500 ps. At FF the tiles come 11 to 17
ps late, because the delay cells shrink more from SS to FF than the trunk's
buffers. Two leaves of ``u_control.u_regfile.u_working_gate`` also reach
123.4 ps of clock slew at SS. The tree has not been routed in detail,
extracted or signed off. Run ``top-9c`` kept the pins of run ``top-8``, so
no run has yet built this tree on the pins of ``flow/eis_top/pins.tcl``.

Runs ``top-9c`` and ``top-9b`` fed the tiles' buffers from the column taps,
which put the tiles' registers 17 to 28 ps after the top's at SS in
``top-9b``. Run ``top-10a`` feeds them from the trunk's halves, on
``top-9b``'s placement and the clock-stage view of run ``tile-9k``. At its
clock stage the tiles' pins are reached at 275.2 to 276.8 ps (latest
arrival) and no tile needs delay cells. The clock check reads:

.. list-table:: Top clock tree at the clock stage, run ``top-10a``
   :header-rows: 1

   * - figure
     - target
     - SS
     - TT
     - FF
   * - insertion, mean of the top's flops (ps)
     - 500
     - 502.8
     - 381.0
     - 312.2
   * - skew over the top's flops (ps)
     - 44
     - 70.2
     - 59.2
     - 59.2
   * - tiles' mean arrival against the top's mean (ps)
     - 10
     - -3.9 to -2.4
     - +6.0 to +7.4
     - +12.8 to +14.2

A tile aligned at SS stands about 16 ps later at FF, since the top's delay
cells shrink more from SS to FF than the tile's tree; the stage aims at SS,
where setup across the boundary is timed. Skew and the insertion at SS
still miss, and the tree has not been routed.

The tile's tree is built by the tree builder from the tile's ``clk`` pin,
with sink clustering and SLVT ``BUFx12`` buffers alone. With LVT buffers it
reached 341 ps mean insertion and 49 ps skew at SS in run ``tile-4``. On the
extracted wires of run ``tile-7`` it reaches the flops at 244.4 to 285.6 ps
(mean 264.1 ps, skew 41.2 ps) at SS and 141.1 to 170.0 ps at FF, within both
targets. The placement of run ``tile-8`` gives 298.9 ps and 51.1 ps at SS at
its clock stage, on estimated wires, and has no extracted figure yet.

Slice placement
---------------

Every bit of the tile's coordinate and filter pipeline registers is placed in
a bit-ordered slice column before the rest of the tile is placed. The core is
cut into as many columns as the widest slice register has bits, between lines
2 um inside its west and east edges, and bit ``i`` of every register lies in
column ``i``. The coordinate pipeline (``u_coord``) takes the half of the core
away from the pins and the filter (``u_filter``) the band from 3% to 28% of
the core height, next to the pins. A slice register is a flop named
``INSTANCE.REGISTER[BIT]`` in one of these two units. One-bit registers and
the valid and phase flops are left to the placer. Within its column each flop
is placed in stage order, counted in flops from the unit that feeds the
pipeline (``u_walker`` or ``u_align``), with the stages folded so that the
data leaves the pin edge and comes back to it. The flops of each column are
spread evenly over the unit's rows in that order, so that wide stages take no
more of a row than narrow ones. The flops are placed ``FIRM``, so later
stages leave them where they are.

The flow places the slice registers in global placement (``place_slices``
in ``flow/eis_tile/slices.tcl``), and checks them on the placed tile
(``make tile-checks``) and on the final tile after routing and any ECO
(``make tile-final-checks``). You can also run either script on its own, on
any tile database:

.. code-block:: shell

   make slice-place SLICE_DB=in.odb SLICE_OUT=out.odb
   make check-slices SLICE_DB=placed.odb

``slice-place`` reads a floorplan database (by default the tile's
``2_floorplan.odb``), runs the same ``place_slices`` as global placement and
writes the database with only the slice flops placed (by default
``build/checks/slices/placed.odb``). ``check-slices`` reads a placed
database (by default the tile's ``6_final.odb``) and fails when any slice
register bit lies outside its column. Each writes its log to
``build/checks/logs``, or to ``logs`` in the folder that you give as
``CHECKS``.

.. list-table::
   :header-rows: 1

   * - target
     - reports
     - fails on
   * - ``slice-place``
     - the number of columns, the slice flops and pipeline stages of each
       unit, the flops of each unit placed ``FIRM``, and the database
       written
     - a flop with no free site in its column, or a register wider than the
       40 columns that fit
   * - ``check-slices``
     - the number of columns, the register bits of each unit, one ``FAIL``
       line with location and column box for each of the first 50 bits
       outside their columns, and the count of bits checked and outside
     - any bit outside its column, or a unit without slice registers

On the floorplan of run ``tile-7``, with that run's ``slices.tcl``,
``slice-place`` found 27 columns and placed 2,820 flops of ``u_coord`` in 27
stages and 371 flops of ``u_filter`` in 7 stages, each at the location and
orientation that it has in the run's global placement. ``check-slices`` on
the final tile of ``tile-7`` checked all 3,191 bits and found none outside
its column.

Test
----

Every flop is a scan flop. Each tile has 8 chains. The top stitches the
tiles' chains and its own ``clk`` registers into chains 0 to 7 at its
``scan_in`` and ``scan_out`` ports, with a lockup latch wherever a chain
passes between clock branches of different latency, and the ``pclk``
registers form chain 8. Scan flops have an inverting output, so a chain
inverts its data at every flop. Every register bank with an enable is
clock-gated by ``eis_clock_gate``, whose test enable is ``scan_en``. In the
``shift`` mode both clocks run at 100 MHz and ``scan_en`` is 1.
