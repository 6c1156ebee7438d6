Matsue-RAU interface
====================

This manual gives what is seen at the ports and registers of the ``rau`` top
level. The numeric results are defined in the implementation plan, section
Numeric formats. All data ports use valid/ready: a beat moves on a rising
``clk`` edge at which both are high. Once valid is high, the sender holds the
beat unchanged until it moves.

Ports
-----

=====================  =====  =====  ======  ==============================================
port                   dir    bits   clock   meaning
=====================  =====  =====  ======  ==============================================
``clk``                in     1              core clock, 1.12 GHz
``rst_n``              in     1      async   core reset, active low
``hclk``               in     1              fabric clock, 500 MHz
``hresetn``            in     1      async   fabric reset, active low
``fb_rst_n``           in     1      async   feature bus reset, active low
``pf_valid``           in     1      clk     prefix fill beat
``pf_ready``           out    1      clk
``pf_data``            in     256    clk     one key or value row, element ``i`` at ``8i+7:8i``
``pf_row``             in     9      clk     row number, 0 to 511
``pf_kv``              in     1      clk     0 key row, 1 value row
``cand_valid``         in     1      clk     candidate beat
``cand_ready``         out    1      clk
``cand_data``          in     256    clk     beat 0 ``q``, beat 1 ``k``, beat 2 ``v``, element ``i`` at ``8i+7:8i``
``cand_user``          in     4      clk     user number, read on beat 0
``cand_last``          in     1      clk     read on beat 2: the tile's last candidate
``res_valid``          out    1      clk     result beat
``res_ready``          in     1      clk
``res_data``           out    256    clk     beat 0 elements 0 to 15, beat 1 elements 16 to 31 (BF16), element ``16b+j`` of beat ``b`` at ``16j+15:16j``
``res_id``             out    8      clk     candidate number in the tile
``res_last``           out    1      clk     beat 1 of the tile's last result
``ahb_sel``            in     1      hclk    HSEL
``ahb_addr``           in     12     hclk    HADDR
``ahb_trans``          in     2      hclk    HTRANS
``ahb_write``          in     1      hclk    HWRITE
``ahb_size``           in     3      hclk    HSIZE
``ahb_burst``          in     3      hclk    HBURST, not used
``ahb_prot``           in     4      hclk    HPROT, not used
``ahb_wdata``          in     32     hclk    HWDATA
``ahb_ready``          in     1      hclk    HREADY
``ahb_readyout``       out    1      hclk    HREADYOUT
``ahb_resp``           out    1      hclk    HRESP
``ahb_rdata``          out    32     hclk    HRDATA
``fbw_valid``          in     1      clk     feature bus flit from the west
``fbw_data``           in     512    clk
``fbw_credit``         out    1      clk     credit to the west
``fbe_valid``          out    1      clk     feature bus flit to the east
``fbe_data``           out    512    clk
``fbe_credit``         in     1      clk     credit from the east
``scan_en``            in     1      clk     scan shift enable
``scan_mode``          in     1              scan test mode, static
``scan_in``            in     24     clk     scan chain inputs, bit 3 on ``hclk``
``scan_out``           out    24     clk     scan chain outputs, bit 3 on ``hclk``
=====================  =====  =====  ======  ==============================================

Registers
---------

The AHB-Lite slave takes 32-bit word accesses. Every mapped access completes
with no wait state unless stated. A write to ``CTRL`` takes one wait state,
because its response depends on its write data. An ERROR response takes two
cycles, as AHB-Lite requires.

=========  ===============  ======  ===========================================================
address    name             access  fields
=========  ===============  ======  ===========================================================
``0x000``  ``ID``           RO      31:16 ``0x5241``, 15:8 revision ``0x02``, 7:0 ``P``
``0x004``  ``CTRL``         WO      0 ``START``: writing 1 starts a tile; bits 31:1 are ignored; reads 0
``0x008``  ``STATUS``       RO      0 ``BUSY``, 1 ``DONE``, 2 ``CORE_RESET``
``0x00C``  ``TILE_CYCLES``  RO      31:0 ``clk`` cycles of the last tile that set ``DONE``
``0x040``  ``OFFSET0``      RW      9:0 window start of user 0
...        ...              ...     ...
``0x080``  ``OFFSET16``     RW      9:0 end of user 15's window; ``0x040 + 4u`` for ``OFFSETu``
=========  ===============  ======  ===========================================================

Bits outside the fields read 0 and are ignored on write.

This is the register map of release 1.2. Release 1.1 has ``ID`` bits 15:8 =
``0x01`` and no register at ``0x00C``, where every access answers ERROR as at
any unmapped address. Software tells the two maps apart by ``ID`` bits 15:8.

``BUSY`` is set by the write of ``START`` and cleared when the tile's last
result beat has been accepted, or when the core is reset. ``DONE`` is set when
a tile ends normally and cleared by the next ``START`` and by ``hresetn``.
``CORE_RESET`` is 1 while the core domain is in reset, as seen from ``hclk``.
``BUSY`` clears and ``DONE`` is set at the same ``hclk`` edge, at most 4
``hclk`` cycles after the end edge. ``CORE_RESET`` reads 1 within 4 ``hclk``
cycles after ``rst_n`` falls and ``BUSY`` 0 within 5, and ``CORE_RESET`` reads
0 again only when a ``START`` would start its tile. A ``START`` answered OKAY
before ``CORE_RESET`` shows a core reset that has begun is cancelled by it:
``BUSY`` clears and no tile starts.
A write of ``START`` is answered from ``BUSY`` and ``CORE_RESET`` as a read of
``STATUS`` in the same cycle would show them.
A read returns the register as it stands in its data phase, so a ``STATUS``
read right behind a ``START`` answered OKAY shows ``BUSY`` = 1.
The offset words are not cleared by any reset. Their value after power-up is
undefined, and software writes all 17 before the first tile.

``TILE_CYCLES`` gives the length of a tile in ``clk`` cycles, counted
between two edges:

- The start edge is the ``clk`` edge at which the offset table is copied into
  the core domain. ``cand_ready`` rises at this edge, so the tile's first
  candidate beat can move at the next one.
- The end edge is the ``clk`` edge at which the tile's final result beat
  (``res_last`` = 1) moves.

The count is the number of edges after the start edge up to and including
the end edge. It stops at ``0xFFFFFFFF``. A tile of one candidate ends at
that candidate's second result beat. At ``P`` = 4, one candidate of a user
with no rows gives 137, when its first beat waits on the port before
``START``, its other beats follow without a gap and ``res_ready`` is held
high.

``TILE_CYCLES`` is loaded at the same ``hclk`` edge as ``DONE`` is set. From
the first read of ``STATUS`` that shows ``DONE`` = 1, ``TILE_CYCLES`` holds
that tile's count, until the next tile sets ``DONE``. While a tile runs, and
after a tile that ended without ``DONE``, it holds the count of the last tile
that set ``DONE``, or 0 if none has since ``hresetn``.

Access outcomes
  =======================================================  ===========================================
  access                                                   outcome
  =======================================================  ===========================================
  read of a mapped register                                OKAY with its value
  write to an offset word, ``BUSY`` = 0                    OKAY, the word is written
  write to an offset word, ``BUSY`` = 1                    ERROR, the word keeps its value
  write of ``START`` = 1, ``BUSY`` = 0, core out of reset  OKAY, the tile starts
  write of ``START`` = 1, ``BUSY`` = 1                     ERROR, no effect
  write of ``START`` = 1, ``CORE_RESET`` = 1                ERROR, no effect
  write to ``CTRL`` with ``START`` = 0                     OKAY, no effect
  write to ``ID``, ``STATUS`` or ``TILE_CYCLES``           ERROR, no effect
  unmapped address, ``ahb_size`` other than word,          ERROR, no effect
  address not word-aligned
  IDLE or BUSY transfer                                    OKAY, no effect
  =======================================================  ===========================================

First access after ``hresetn``
  ``ahb_readyout`` is high from the first ``hclk`` edge after ``hresetn``
  falls until ``hresetn`` rises. The slave's internal reset begins at that
  edge, so a data phase that ends at that edge completes, and a
  transfer still open after it is dropped. The slave takes an address phase in the
  first cycle after ``hresetn`` rises. Its internal reset ends at the third
  ``hclk`` edge after ``hresetn`` rises. Where a data phase comes before
  that, ``ahb_readyout`` is held low until it has, and the access then
  completes normally: a write takes effect and a read returns the register.
  An access whose address phase is in the first cycle therefore takes two
  wait states, and a write to ``CTRL`` three. If ``hresetn`` falls again
  before that edge, the held access is dropped at the first edge of the new
  reset, as any open transfer.

Tile operation
--------------

1. Fill the prefix rows through the fill port and write the offset table. A
   row that was written before keeps its value until it is written again.
2. Write ``START``. The offset table is copied into the core domain, and
   ``pf_ready`` falls, within 5 ``clk`` cycles after the write completes.
3. Send the candidates, three beats each, with ``cand_last`` on the third
   beat of the last one. The 256th candidate ends the list whether or not it
   carries ``cand_last``. ``cand_ready`` is low while no tile runs and once
   the list has ended. The port takes a candidate's three beats back to back
   and then holds ``cand_ready`` low for 12 cycles while the candidate goes to
   its lane, so it takes at most one candidate every 15 ``clk`` cycles.
4. Results leave in candidate order, two beats each, ``res_id`` giving the
   candidate number and ``res_last`` marking the tile's final beat. ``BUSY``
   then clears and ``DONE`` is set.

Requests that meet on one resource
  ==================================================  =================================================
  case                                                outcome
  ==================================================  =================================================
  prefix fill while a tile runs                       ``pf_ready`` falls at the ``clk`` edge after
                                                      the copy of the offset table and stays low to
                                                      the tile's end; the fill waits
  fill of a row that a tile will read                 the tile reads the row as last written before
                                                      ``pf_ready`` fell
  offset write while a tile runs                      ERROR, table unchanged (see Registers)
  256 candidates taken                                the list has ended, so no lane is given more
                                                      than 64; ``cand_ready`` stays low to the end
  ``res_ready`` held low                              results wait; the pass schedule stalls and
                                                      no result is lost or reordered
  ``START`` during a core reset                       ERROR, no effect
  ==================================================  =================================================

Resets
------

Each reset is asynchronous and is synchronized inside. Minimum lengths and
their effects are given in the implementation plan, section Clocks, resets
and modes.

- ``pf_ready``, ``cand_ready`` and ``res_valid`` fall at the first ``clk``
  edge after ``rst_n`` falls and stay low at least until the fourth ``clk``
  edge after it rises, so no beat moves in between. A candidate or result
  beat that moved at that first edge belongs to the aborted tile and is lost;
  a fill beat that moved then is written. The prefix rows keep their values.
  A running tile ends without ``DONE``, and ``TILE_CYCLES`` keeps its value.
- ``rst_n`` does not clear the count of a tile that has ended. If ``rst_n``
  falls after the first ``clk`` edge that follows a tile's end edge, ``DONE``
  is still set, with that tile's count. This holds at the clock frequencies
  of this manual, since the core's done signal then lasts longer than an
  ``hclk`` cycle. If ``rst_n`` falls earlier, in the cycle that ends at the
  end edge (the final beat then moves at the first edge of the reset) or in
  the cycle after it, ``DONE`` is either set with the tile's count or stays 0,
  and ``TILE_CYCLES`` then keeps its value. ``DONE`` = 1 never comes with
  another tile's count or with a mix of two counts.
- ``hresetn`` alone leaves a running tile to finish. A ``START`` whose copy
  request was open when ``hresetn`` fell either starts its tile or has no
  effect, and ``BUSY`` tells which after the reset. ``hresetn`` clears
  ``DONE`` and ``TILE_CYCLES``. A running tile counts on through the reset,
  and if it ends one ``hclk`` cycle or more after ``hresetn`` rises, it sets
  ``DONE`` with its full count. A tile that ends while ``hresetn`` is low sets
  neither, and one that ends in between may set both or neither.
- ``fb_rst_n`` alone clears the two feature bus stages. ``fbe_valid`` and
  ``fbw_credit`` fall at the first ``clk`` edge after ``fb_rst_n`` falls, and
  a flit or credit at the fourth ``clk`` edge after it rises, or later, is
  taken. Flits and credits that arrive while the stages are in reset
  are dropped. ``rst_n`` and ``hresetn`` never touch the feature bus, and
  ``fb_rst_n`` changes no register.

Feature bus
-----------

``fbw_valid`` and ``fbw_data`` appear on ``fbe_valid`` and ``fbe_data``
exactly two ``clk`` cycles later, and each ``fbe_credit`` pulse appears on
``fbw_credit`` two cycles later. The block neither reads nor changes a flit.
``fbe_data`` is meaningful only with ``fbe_valid``. After ``fb_rst_n`` rises,
neighbours send no flit or credit for 4 ``clk`` cycles, the longest time that
any block's stages take to leave reset.
