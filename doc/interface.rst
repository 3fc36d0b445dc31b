ZMC interface
=============

The ZMC has three streaming interfaces on ``clk_core``, to the host front
end, the read path and the flash back end, an AXI4-Lite register port on
``clk_axil``, and the scan ports. This document gives
everything that can be seen at those ports and registers. A slice's own ports
are listed at the end for the slice's flow and sign-off.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 11 9 42

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - Core clock, 870 ps
   * - ``clk_axil``
     - in
     - 1
     -
     - south
     - AXI clock, 1740 ps, ``clk_core`` divided by two, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - south
     - Core-domain reset, active low, may be asserted asynchronously
   * - ``rst_axil_n``
     - in
     - 1
     - ``clk_axil``
     - south
     - AXI-domain reset, active low, may be asserted asynchronously
   * - ``host_cmd_valid``, ``host_cmd_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - west
     - Command handshake
   * - ``host_cmd_data``
     - in
     - 128
     - ``clk_core``
     - west
     - Command
   * - ``host_resp_valid``, ``host_resp_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - west
     - Append response handshake
   * - ``host_resp_data``
     - out
     - 64
     - ``clk_core``
     - west
     - Append response
   * - ``rdp_lkp_valid``, ``rdp_lkp_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - north
     - Lookup handshake
   * - ``rdp_lkp_data``
     - in
     - 64
     - ``clk_core``
     - north
     - Lookup
   * - ``rdp_res_valid``, ``rdp_res_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - north
     - Lookup result handshake
   * - ``rdp_res_data``
     - out
     - 96
     - ``clk_core``
     - north
     - Lookup result
   * - ``fbe_cpl_valid``, ``fbe_cpl_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - east
     - Completion handshake
   * - ``fbe_cpl_data``
     - in
     - 64
     - ``clk_core``
     - east
     - Program completion
   * - ``fbe_fill_valid``, ``fbe_fill_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - east
     - Fill handshake
   * - ``fbe_fill_data``
     - in
     - 288
     - ``clk_core``
     - east
     - Map page to cache
   * - ``fbe_flush_valid``, ``fbe_flush_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - east
     - Flush handshake
   * - ``fbe_flush_data``
     - out
     - 288
     - ``clk_core``
     - east
     - Dirty map page to store
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - ``clk_axil``
     - west
     - Write address handshake
   * - ``axil_awaddr``, ``axil_awprot``
     - in
     - 12, 3
     - ``clk_axil``
     - west
     - Byte address, protection (ignored)
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - ``clk_axil``
     - west
     - Write data handshake
   * - ``axil_wdata``, ``axil_wstrb``
     - in
     - 32, 4
     - ``clk_axil``
     - west
     - Write data and byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - ``clk_axil``
     - west
     - Write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``clk_axil``
     - west
     - 0 OKAY, 2 SLVERR
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - ``clk_axil``
     - west
     - Read address handshake
   * - ``axil_araddr``, ``axil_arprot``
     - in
     - 12, 3
     - ``clk_axil``
     - west
     - Byte address, protection (ignored)
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - ``clk_axil``
     - west
     - Read data handshake
   * - ``axil_rdata``, ``axil_rresp``
     - out
     - 32, 2
     - ``clk_axil``
     - west
     - Read data, 0 OKAY or 2 SLVERR
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - south
     - Chains 0 to 15 on ``clk_core``, chain 16 on ``clk_axil``

Every stream uses a valid and ready handshake. A transfer happens at a rising
edge of its clock at which both are high, and the sender holds valid and data
until then. Every output except ``scan_out`` is driven by a flop, and every
input is captured in a flop first. The host, read-path and flash input ports
each have a two-entry buffer with a registered ready, and take one transfer a
cycle while the transfer at the head can move on toward its slice. When it
cannot, ready falls and the transfers behind it wait in order, whatever their
slice. Every fill page passes one register that sends it on as two beats, so
over a long stream ``fbe_fill`` takes at most one page every four cycles. A
reset and a scan shift are the only cases in which an output's valid may fall
before its transfer (see Resets).

Bits marked ignored are not looked at. Bits marked zero are always driven
zero.


Zones and slices
----------------

A zone number Z has 11 bits. Zone Z belongs to slice
``Z[2:0] ^ Z[5:3] ^ Z[8:6]`` as local slot ``Z[10:3]``, and its map pages use
cache set ``Z[8:3]``. Each slice owns 256 zones, and each set of a slice
serves four zones that differ only in ``Z[10:9]``. For example, zone 11 goes
to slice 2, slot 1, set 1, and shares that set with zones 523, 1035 and 1547.
Zones 0, 512, 1024 and 1536 share set 0 of slice 0.

A zone has a state (empty, open or full), a write pointer ``wp``, a durable
pointer ``dp`` and a 24-bit generation. Block offsets within a zone are 18
bits. A map page covers blocks ``256p`` to ``256p + 255`` of one zone, so its
page number is ``b[17:8]``, and it holds four extents of 64 blocks, extent
``b[7:6]`` for block b. The extent's group is ``b[17:6]``.


Field layouts
-------------

Bit ranges are inclusive.

.. list-table:: Command (``host_cmd_data``)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [3:0]
     - Opcode: 0 append, 1 write, 2 reset, 3 finish, any other is a bad opcode
   * - [19:4]
     - Tag, returned in the response
   * - [30:20]
     - Zone
   * - [36:31]
     - Blocks minus one, so 1 to 64 blocks
   * - [54:37]
     - Write offset (write only)
   * - [127:55]
     - Ignored

.. list-table:: Append response (``host_resp_data``)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [15:0]
     - Tag
   * - [18:16]
     - Status: 0 ok, 1 over capacity, 2 zone full, 3 bad write offset, 4 zone
       busy, 5 bad opcode, 6 window full (retry)
   * - [23:19]
     - Zero
   * - [63:24]
     - LBA, ``((Z << ZONE_SHIFT) + P) mod 2^40``

.. list-table:: Completion (``fbe_cpl_data``)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [10:0]
     - Zone
   * - [28:11]
     - Block offset
   * - [63:29]
     - Physical block address, 35 bits

.. list-table:: Lookup (``rdp_lkp_data``)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [15:0]
     - Tag, returned in the result
   * - [26:16]
     - Zone
   * - [44:27]
     - Block offset
   * - [63:45]
     - Ignored

.. list-table:: Lookup result (``rdp_res_data``)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [15:0]
     - Tag
   * - [18:16]
     - Status: 0 mapped, 1 in flight, 2 unwritten, 3 miss, 4 retry
   * - [22:19]
     - Bits [3:0] of the zone's generation
   * - [33:23]
     - Zone
   * - [51:34]
     - Block offset
   * - [86:52]
     - Physical block address when mapped, else zero
   * - [95:87]
     - Zero

.. list-table:: Map page (``fbe_fill_data``, ``fbe_flush_data``)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [64i+63:64i]
     - Extent i, for i = 0 to 3 (layout below)
   * - [266:256]
     - Zone
   * - [276:267]
     - Page (block offset bits [17:8])
   * - [280:277]
     - Bits [3:0] of the generation of the page's extents
   * - [284:281]
     - Extent valid mask, bit i for extent i
   * - [287:285]
     - Zero

.. list-table:: Extent (64 bits within a map page)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [34:0]
     - Physical base of the 64-block group
   * - [58:35]
     - The zone's full 24-bit generation when the extent was written
   * - [63:59]
     - Zero


Commands
--------

A command of n blocks (n = field + 1) is checked against its zone in this
order, and the first check that applies gives the status.

.. list-table::
   :header-rows: 1
   :widths: 6 16 40 12 26

   * - Step
     - Opcode
     - Condition
     - Status
     - Effect
   * - 1
     - 4 to 15
     - always
     - 5
     - none
   * - 2
     - reset
     - ``dp != wp``
     - 4
     - none
   * - 3
     - reset
     - otherwise
     - 0
     - zone emptied, see below
   * - 4
     - finish
     - always
     - 0
     - state full, ``wp`` unchanged
   * - 5
     - append, write
     - state full
     - 2
     - the zone's record or waiting flag is released (below)
   * - 6
     - write
     - write offset ``!= wp``
     - 3
     - the zone's record or waiting flag is released (below)
   * - 7
     - append, write
     - ``wp + n > ZONE_CAP``
     - 1
     - the zone's record or waiting flag is released (below)
   * - 8
     - append, write
     - ``wp + n - dp > WINDOW_BLOCKS``
     - 6
     - none
   * - 9
     - append, write
     - page reservation refused (below)
     - 6
     - records the zone or sets its waiting flag
   * - 10
     - append, write
     - otherwise
     - 0
     - ``wp += n``, state open, or full when ``wp == ZONE_CAP``, which
       releases the zone's record or waiting flag

The response's LBA uses P, the assigned offset (the old ``wp``) for an
admitted append or write, and the zone's ``wp`` after the command for every
other outcome. P is therefore unchanged by a refusal and 0 after an ok reset.
For example, with ``ZONE_SHIFT`` at 18, an append to zone 11 admitted at
``wp = 100`` returns LBA ``0x2C0064``.

An ok reset empties the zone. Its state becomes empty, ``wp`` and ``dp``
become 0, and its generation advances by one if ``wp`` was above zero. Its
window is cleared and its cached map lines are dropped, dirty ones too,
because the zone's data is gone. Pages of the zone already in the flush queue
are still sent, with the old generation. A finish on an empty zone makes it
full with ``wp`` at 0.

Page reservations
~~~~~~~~~~~~~~~~~

The pages a zone has in flight are ``pages(dp, wp)``, which is 0 when
``dp == wp`` and otherwise ``((wp - 1) >> 8) - (dp >> 8) + 1``. For example,
``pages(250, 260)`` is 2. Each set of a slice keeps the sum over its four
zones. An append or write needs a new page when ``pages(dp, wp + n)`` is
greater than ``pages(dp, wp)``, and its reservation is refused in either of
these cases:

* another zone of the set is recorded, and then the refused zone's waiting
  flag is set,
* the set's sum would rise above 4, and then the refused zone is recorded if
  no zone of the set is.

An append or write that needs no new page is never refused at step 9, and
unless it makes its zone full it changes neither the record nor the flags,
also when its zone is the recorded one. The record passes on when the
recorded zone has an append or write admitted that needs a new page or makes
the zone full, an ok reset or finish, or a command answered with status 1, 2
or 3, which can never be admitted. It goes to the first
zone with its waiting flag set in the order of places in the set after the
recorded zone's (``r + 1``, ``r + 2``, ``r + 3``, modulo 4, where a zone's
place in its set is ``Z[10:9]``), and that flag is cleared. With no flag set
the record is cleared. An ok reset, a finish, a status 1, 2 or 3, or an
admission that makes the zone full clears the zone's own waiting flag, so a
full zone holds neither the record nor a waiting flag.

Every zone refused at step 9 is therefore recorded within three hand-overs of
its set's record, which is at most three admissions of new pages for other
zones of its set. Once recorded, it is not refused at step 9 after the pages
that the other zones of its set had in flight at its recording have
completed. Steps 1 to 8 still apply to it. The sweep clears every record and
flag.

The table gives an example in one set, four pages in flight, zones at places
0 to 3 (A, B, C, D, for example zones 0, 512, 1024 and 1536), each command
needing one new page unless noted.

.. list-table::
   :header-rows: 1

   * - command
     - status
     - record after
     - waiting after
   * - append A
     - 6
     - A
     - none
   * - append D
     - 6
     - A
     - D
   * - append B
     - 6
     - A
     - B, D
   * - append A needing no new page
     - 0
     - A
     - B, D
   * - append A, a page has completed
     - 0
     - B
     - D
   * - append C
     - 6
     - B
     - C, D
   * - append B, a page has completed
     - 0
     - C
     - D
   * - finish C
     - 0
     - D
     - none
   * - append D needing no new page, which makes D full
     - 0
     - none
     - none

Release 1.0 cleared the record on any admitted append or write of the
recorded zone and kept no waiting flags. A zone refused for another zone's
record could then be refused without bound (erratum of release 1.0).

Every status 0 adds one to ``CMD_OK`` and every status 6 to ``CMD_RETRY``.


Completions
-----------

A completion reports that block b of zone Z was programmed at physical
address A. It is dropped and counted in ``CPL_DROPPED`` when b is at or beyond
``wp``, below ``dp``, or already persisted. Otherwise b becomes persisted and
``dp`` advances over the run of persisted blocks that now starts at ``dp``.

The block's extent then goes into the map cache, with base
``(A - b[5:0]) mod 2^35``. If the page's line holds no extent for the group,
the extent is written with the zone's generation and the line becomes dirty.
If it holds one with the same base, nothing changes. If the base differs, the
completion is counted in ``EXTENT_CONFLICT`` and the old base stays. The block
is persisted in every case. When the completion makes ``dp`` pass the end of
its own page and the line is dirty after it, the line, with this extent in
it, is sent to the flush queue in the same operation and becomes clean. A line
that is still clean holds only extents that have already gone to the back
end or came from it, and is not sent again.


Lookups
-------

A lookup of block b of zone Z is answered by the first row that applies.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Condition
     - Status
     - Address
   * - ``b >= wp``
     - 2 unwritten
     - zero
   * - ``dp <= b < wp``
     - 1 in flight
     - zero
   * - ``b < dp`` and the cached line holds the extent
     - 0 mapped
     - ``(base + b[5:0]) mod 2^35``
   * - ``b < dp`` and the page is in the slice's flush queue
     - 4 retry
     - zero
   * - otherwise
     - 3 miss
     - zero

A queued page matches on zone and page number, whatever its generation. Every
miss counts in ``LOOKUP_MISS``. The result carries bits [3:0] of the zone's
generation as it is when the lookup issues.


Fills
-----

A fill brings a map page into the cache. It is applied in these steps:

1. If header bits [280:277] differ from bits [3:0] of the zone's generation,
   the fill is dropped and counted in ``FILL_DROPPED``.
2. An extent qualifies when its mask bit is set and its full 24-bit generation
   equals the zone's. If none qualifies, the fill changes nothing and is not
   counted.
3. If the page's line is in the cache, it takes each qualifying extent that it
   lacks. Its dirty flag does not change.
4. Otherwise a way is chosen as for a completion (invalid, then least recently
   used clean unpinned, then least recently used dirty unpinned, which is
   flushed). The victim is chosen with the pin flags as they stood before the
   operation, and a dirty victim enters the flush queue before the
   completion's own finished page. If the set has no unpinned way, the fill is dropped and counted in
   ``FILL_DROPPED``. The new line is clean and holds the qualifying extents.

A fill never replaces an extent that the line already holds, so a fill cannot
undo a completion. Each fill takes one of its slice's issue slots.

A line becomes the most recently used of its set when a completion is taken
into it, a fill adds an extent to it or installs it, or a lookup is answered
mapped from it.


Flushes
-------

The ZMC sends a dirty page on ``fbe_flush`` in three cases:

* a completion makes ``dp`` pass the end of its own page and leaves its line
  dirty,
* a completion or fill evicts a dirty unpinned line,
* the flush engine writes back a dirty unpinned line.

The flush engine of a slice runs while its count of dirty lines is above
``FLUSH_HIGH``, and once started goes on until the count is at ``FLUSH_LOW``
or below. It flushes no line past that point, so with ``FLUSH_LOW`` below
``FLUSH_HIGH`` the engine alone brings the count down to exactly
``FLUSH_LOW``. With ``FLUSH_LOW`` at or above ``FLUSH_HIGH`` it stops at
``FLUSH_HIGH``. It uses only issue slots and flush credits that no waiting
command, completion, lookup or fill can take, so it never lowers the rate
given under Throughput. Within that, which line it takes, and when, is free.

A flushed page carries the line's valid extents under its mask, the zone and
page, and bits [3:0] of the extents' generation. Bits [58:0] of an extent
outside the mask are undefined. Pages of one slice leave in the order in which
they entered its flush queue. Pages of different slices interleave freely. A
page stays in its slice's flush queue until ``fbe_flush`` has taken it and the
acknowledgement has come back to the slice, which takes a few cycles.


Registers
---------

The register block is on ``clk_axil``. Registers are 32 bits at word
addresses, chosen by address bits [11:2].

.. list-table::
   :header-rows: 1
   :widths: 9 20 11 11 13 36

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x5A4D4301
     - Block identifier
   * - 0x004
     - ``ZONE_SHIFT``
     - RW
     - [4:0]
     - 18
     - LBA shift of the zone number
   * - 0x008
     - ``ZONE_CAP``
     - RW
     - [17:0]
     - 65536
     - Blocks per zone
   * - 0x00C
     - ``FLUSH_HIGH``
     - RW
     - [8:0]
     - 192
     - Dirty lines per slice that start the flush engine
   * - 0x010
     - ``FLUSH_LOW``
     - RW
     - [8:0]
     - 128
     - Dirty lines per slice at which it stops
   * - 0x014
     - ``STATUS``
     - RO
     - [0]
     - see text
     - 1 while the core domain is in reset or sweeping
   * - 0x020
     - ``CMD_OK``
     - RO
     - [31:0]
     - 0
     - Commands answered with status 0, all slices
   * - 0x024
     - ``CMD_RETRY``
     - RO
     - [31:0]
     - 0
     - Commands answered with status 6
   * - 0x028
     - ``CPL_DROPPED``
     - RO
     - [31:0]
     - 0
     - Completions dropped
   * - 0x02C
     - ``EXTENT_CONFLICT``
     - RO
     - [31:0]
     - 0
     - Completions whose base disagreed with the cached extent
   * - 0x030
     - ``FILL_DROPPED``
     - RO
     - [31:0]
     - 0
     - Fills dropped
   * - 0x034
     - ``LOOKUP_MISS``
     - RO
     - [31:0]
     - 0
     - Lookups answered miss

Any other address is unmapped. A read of it returns SLVERR with zero data,
and a write returns SLVERR and changes nothing. A write to a read-only
register returns OKAY and changes nothing. Byte strobes are honored, so a
write with ``wstrb = 0001`` changes only bits [7:0]. Bits outside a register's
field read as zero and ignore writes. ``ZONE_SHIFT`` takes any 5-bit value,
and software must keep ``ZONE_CAP <= 2^ZONE_SHIFT`` and ``ZONE_SHIFT <= 29``.

A write's address and data may be accepted in either order. The write takes
effect at the ``clk_axil`` edge that raises ``axil_bvalid``, within 4
``clk_axil`` cycles after the later of the two was accepted. Read data follows
an accepted read address within 4 ``clk_axil`` cycles. ``axil_awready`` and
``axil_arready`` are low while the core domain is in reset or sweeping. A
read accepted at either of the first two ``clk_axil`` edges after the core
edge that first samples ``rst_core_n`` low returns ``STATUS`` 1. After them
``axil_awready`` and ``axil_arready`` are low until the sweep ends. Software
can instead wait for the address channel to open.

A write to ``ZONE_CAP``, ``FLUSH_HIGH`` or ``FLUSH_LOW`` is sent to every
slice, idle or not. Every command accepted at ``host_cmd`` from the core cycle
after the first one in which ``axil_bvalid`` of that write is high is checked
against the new ``ZONE_CAP``, and answered with the new ``ZONE_SHIFT`` after a
write to that register. In core edges, that is every command accepted at the
second edge after the one that raises ``axil_bvalid`` or later. A command
accepted in that first cycle may see either value, depending on its slice's
issue phase, and so may a command accepted earlier. New flush thresholds apply
within 16 core cycles of ``axil_bvalid``.

Each counter adds the events of all eight slices and wraps at 2^32. A counter
read returns the count at some edge during the read. A count is exact 16
core cycles after the last transfer at any core-side port if nothing else was
waiting inside the block at that transfer and every output stays ready.
Otherwise it is exact once the block has drained, that is, once every
accepted request has been handled and every output taken. Counters are
cleared by a core reset and kept by an AXI reset. Configuration registers take
their reset values only while both domains are in reset.


Ordering
--------

Each slice has one queue for each input port, and the results of a slice are
those of its operations run one at a time in the order in which it issues
them. From this follow three rules.

* Requests from one port to one slice are handled in the order in which they
  were accepted.
* Outputs of one slice keep that slice's order: responses in command order,
  lookup results in lookup order, flushes in flush-queue order. Outputs of
  different slices interleave freely, and tags tell responses and results
  apart.
* Requests to one slice from different ports are handled in acceptance order
  when they are accepted at least 16 core cycles apart, nothing else is
  waiting for that slice and every output is ready. Nearer than that their
  order is free, and the outcome is that of one of the two orders.

The table gives the outcome where two requests meet on one zone, page, set,
flush-queue entry or register.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Requests
     - Meet on
     - Outcome
   * - Two commands to one zone
     - zone
     - In acceptance order, each seeing the zone as the one before left it
   * - Append and a completion of one of its blocks
     - zone
     - The completion follows the append's response, so the block is below
       ``wp`` and is taken
   * - Ok reset and a late completion
     - zone
     - A reset is refused while ``dp != wp``, so any later completion finds
       the block at or beyond ``wp`` and is dropped
   * - Two completions of one block
     - zone
     - The second is dropped and counted
   * - Completions of one group with different bases
     - extent
     - The first issued sets the base, each later one is counted as a
       conflict
   * - Completion and lookup of one block
     - zone
     - Order free. In flight before, mapped once ``dp`` has passed the block
   * - Append and lookup of one block
     - zone
     - Order free. Unwritten before, in flight after
   * - Zone reset and lookup
     - zone
     - Order free. The old answer before, unwritten after
   * - Completion and fill of one page
     - page
     - Order free. Neither replaces an extent that the other wrote, so with
       the back end's rules below the line ends with the same extents either
       way. Its dirty flag can differ, since a completion that finds its
       extent already brought by the fill leaves the flag as it was
   * - Two fills of one page
     - page
     - The second takes only extents that the line still lacks
   * - Lookup and the fill of its missed page
     - page
     - Order free. Miss before, mapped after
   * - Zone reset and a fill
     - zone, page
     - A fill issued after the reset carries an older generation. It is
       dropped by its header, or its extents fail the generation check
   * - Lookup and a queued page
     - flush-queue entry
     - Retry until the acknowledgement reaches the slice. A lookup accepted
       16 core cycles after ``fbe_flush`` took the page, with nothing else
       waiting for the slice, no longer sees the page
   * - Zone reset and the zone's queued page
     - flush-queue entry
     - The page is still sent, with its old generation
   * - Appends of zones of one set
     - set
     - Admitted or refused in issue order against the set's reservations and
       record
   * - Misses of completions and fills in one set
     - set
     - Victims are chosen in issue order by the victim order above
   * - Command and a write of ``ZONE_CAP`` or ``ZONE_SHIFT``
     - register
     - The new value from the core cycle after the first one with
       ``axil_bvalid`` high, either value before (see Registers)
   * - AXI read and write of one register
     - register
     - Order free. The read returns the old or the new value
   * - Counter read and events
     - register
     - The count at some edge during the read


Resets
------

Each reset port is sampled by two flops of its own clock before it acts. Both
clocks must run during a reset. A reset must stay asserted for at least 4
cycles of its own clock, and for the configuration to take its reset values
both must be asserted together for at least 4 ``clk_axil`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset alone
     - AXI reset alone
   * - Requests in flight
     - Lost. Commands, completions, lookups and fills inside the block get no
       response, and pending outputs are withdrawn
     - An AXI transaction in progress is dropped without its response. A
       write that had already taken effect stays
   * - Zones and cache
     - Every zone empty, ``wp = dp = 0``, generation advanced, windows,
       lines, flush queues, reservations and records cleared
     - Unchanged
   * - Configuration
     - Kept
     - Kept
   * - Counters
     - Cleared
     - Kept
   * - Core-side ports
     - ``host_cmd_ready``, ``rdp_lkp_ready``, ``fbe_cpl_ready``,
       ``fbe_fill_ready`` and every core-side valid low after edge 3 of the
       reset (counted below), until the sweep ends
     - Unaffected
   * - AXI port
     - ``axil_awready`` and ``axil_arready`` low after the second
       ``clk_axil`` edge that follows the core edge first sampling
       ``rst_core_n`` low, until the sweep ends. A transaction already
       accepted completes
     - Every AXI ready and valid low after edge 3 of the reset (counted
       below)
   * - Ready again
     - Core-side readies rise together within 272 core cycles after
       ``rst_core_n`` is sampled high, 256 of them the sweep. AXI address
       readies follow within 4 ``clk_axil`` cycles
     - Within 4 ``clk_axil`` cycles after ``rst_axil_n`` is sampled high,
       if the core domain is up

Counting the first edge of its clock that samples the reset low as edge 1,
the domain's port readies and valids are low after edge 3, and a transfer at
edges 1 to 3 is lost. It gets no response, and whatever it did in a slice is cleared by the
sweep, except that a zone's generation may advance once more. A port accepts
nothing from then on until the logic behind it is out of reset, and the first
transfer offered when its ready rises is handled normally.

A core reset is a reset of the ZMC's state. The host front end must take every
outstanding command as lost and every zone as empty with a new generation,
and the flash back end must drop what it knows of completions in flight (see
Obligations of the neighbors).

Both resets asserted together act as both of the above, and also return the
configuration to its reset values. This is required at power-up and after any
scan operation, because shift leaves every flop and macro word of both
domains at random values.

Every output but ``scan_out`` is undefined, valids and readies included, from
the start of a shift until the core reset has acted, that is, up to edge 3
of the core reset as counted above (of the AXI reset for the AXI outputs). The environment must hold its
readies low or ignore the outputs in that time, and a transfer offered to the
block in that time is lost.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After a core reset ends, each slice sweeps its memories for 256 cycles. It
writes every window word to all ones, every zone word to state empty with
``wp = dp = 0`` and its generation plus one (read, add and write back), and
every tag to invalid. The generation advances on every sweep, so fills read
before the reset no longer match. After power-up or scan, the generations
start from whatever the macros held. ``STATUS`` is 1 from the reset until the
last slice ends its sweep.


Obligations of the neighbors
----------------------------

The ZMC's rules hold only if its neighbors keep these.

* ``host_resp_ready``, ``rdp_res_ready`` and ``fbe_flush_ready`` never wait
  for the ZMC to take a transfer at any of its input ports.

Host front end:

* A command answered with status 6 is retried later, or its zone is reset or
  finished. A zone recorded in its set blocks new pages for the set's other
  zones until it is admitted with a new page or becomes full, is reset or
  finished, or has a command answered with status 1, 2 or 3.
* Responses of different slices come back in any order. Tags tell them apart.
* Software keeps ``ZONE_CAP <= 2^ZONE_SHIFT`` and ``ZONE_SHIFT <= 29``.

Flash back end:

* It sends one completion for each block of an admitted append or write, once
  the block is programmed, and never for a failed program, which it handles
  itself.
* Every completion in a 64-block group reports the group's base plus the
  block's offset ``b[5:0]``. If it relocates a block, it hides that behind the
  address it reports.
* After a core reset it delivers no completion for a block appended before
  that reset.
* It stores a flushed page by writing the masked extents into its stored copy
  only when the stored generation equals the page's full 24-bit generation,
  and otherwise replaces the stored copy with the flushed page.
* After both resets it holds no map page stored before them, and it replaces
  or discards a stored page before its zone's generation has advanced 2^24
  times since it was written.

Read path and flash back end, for fills:

* After a miss, the read path may fetch the page and have it delivered on
  ``fbe_fill``. After a retry, it repeats the lookup later.
* A fill reflects every flush of that page that ``fbe_flush`` took before the
  map read was requested. A page never stored is sent with mask 0 and bits
  [3:0] of the zone's generation from the lookup result, and changes
  nothing.
* A fill reaches ``fbe_fill`` within the time of 16 write, complete and reset
  rounds of its zone, counted from the map read. After more rounds the 4-bit
  header check can pass a fill of an older generation. The 24-bit generation
  in each extent still keeps its extents out, but the fill is then not
  counted as dropped.

Test:

* Both resets are asserted together after any scan operation, before any
  functional traffic (ZMC integration notes, Reset sequencing).
* The outputs are held or ignored from the start of a shift until the resets
  have acted (see Resets).


Append latency
--------------

An append is uncontended when its slice and the west merger have had no other
traffic for 16 core cycles and ``host_resp_ready`` is high. Counting from the
edge at which ``host_cmd`` accepts it, ``host_resp_valid`` is high after edge
7 or 8, depending on the slice's issue phase. The specification's limit is 9.
The testbench prints the longest latency it measures over uncontended appends
as ``FIGURE append_latency_cycles``.


Throughput
----------

Each slice accepts one command, completion or lookup every two core cycles
when it is offered more than that and no fill is offered to it, whatever the
mix, and including back-to-back completions to one zone, also while its flush
engine runs. That is 500 operations per 1000 cycles. Each fill takes one of
those slots.

The testbench measures the rate at the top ports. For each slice in turn it
offers commands, completions and lookups for that slice's zones on all three
ports at once, so the slice is always offered more than it can take, with
every output ready and no fill. It counts the transfers accepted in a window
of 1,000 cycles after the queues have filled. It then measures a phase of
back-to-back completions to a single zone, with appends to the same zone
keeping its window open. ``FIGURE slice_ops_per_kcycle`` is the least of
these rates, and must be at least 500. The same measurement with a fill
returned for every miss is printed for the record.

A run of its own repeats the one-zone phase while the flush engine writes
back 112 and then 240 dirty lines of the same slice, and checks every window
of 1,000 cycles from the 100th cycle after the threshold write. Counted at
the ports, a window that starts just after an append was taken beside a
completion can hold 498 at the full rate, because the boundary registers let
the ports run two transfers ahead of the issue slots, so that run allows two.


Slice ports
-----------

The slice is a hardened partition placed eight times. It does not know its
own index, so wherever one of its outputs carries a zone, it carries the slot
in the upper bits and ``slot[2:0] ^ slot[5:3]`` in the three low bits, and the
merger XORs the slice index into those bits. In lookup results the slice
field is the slot alone and the merger builds the 11-bit zone.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 56

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset, active low, from a register beside the slice
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan. ``scan_out`` is tied low in the RTL and the flow stitches the
       chains
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 52
     - [3:0] opcode, [19:4] tag, [27:20] slot, [33:28] blocks minus one,
       [51:34] write offset
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - in, out, in
     - 1, 1, 61
     - [7:0] slot, [25:8] block offset, [60:26] physical address
   * - ``lkp_valid``, ``lkp_ready``, ``lkp_data``
     - in, out, in
     - 1, 1, 42
     - [15:0] tag, [23:16] slot, [41:24] block offset
   * - ``fill_valid``, ``fill_ready``, ``fill_last``, ``fill_data``
     - in, out, in, in
     - 1, 1, 1, 144
     - Beat 0 is page[143:0] with ``fill_last`` low, beat 1 is page[287:144]
       with ``fill_last`` high. The slot is taken from page[266:259] and
       page[258:256] is ignored
   * - ``aresp_valid``, ``aresp_ready``, ``aresp_data``
     - out, in, out
     - 1, 1, 45
     - [15:0] tag, [18:16] status, [26:19] slot, [44:27] offset P
   * - ``lres_valid``, ``lres_ready``, ``lres_data``
     - out, in, out
     - 1, 1, 84
     - [15:0] tag, [18:16] status, [22:19] generation [3:0], [30:23] slot,
       [48:31] block offset, [83:49] physical address
   * - ``flush_valid``, ``flush_ready``, ``flush_last``, ``flush_data``
     - out, in, out, out
     - 1, 1, 1, 144
     - Two beats as for fills. The zone field page[266:256], which is
       beat 1 bits [122:112], carries ``{slot, slot[2:0] ^ slot[5:3]}``
   * - ``flush_ack``
     - in
     - 1
     - High for one cycle for each page of this slice that ``fbe_flush``
       has taken, on consecutive cycles for pages taken back to back
   * - ``cfg_zone_cap``, ``cfg_flush_high``, ``cfg_flush_low``
     - in
     - 18, 9, 9
     - Current configuration
   * - ``cfg_update``
     - in
     - 1
     - One-cycle strobe after a configuration write
   * - ``evt_cmd_ok``, ``evt_cmd_retry``, ``evt_cpl_dropped``,
       ``evt_extent_conflict``, ``evt_fill_dropped``, ``evt_lookup_miss``
     - out
     - 1 each
     - One-cycle event strobes, at most one of each a cycle
   * - ``busy``
     - out
     - 1
     - High from reset until the 256-cycle sweep has ended

Every slice input is registered just inside the slice, every output is driven
by a flop, and every ready is a flop. The slice's copy of the configuration is
reloaded while the core domain is in reset or sweeping and at every
``cfg_update``, so it is right after a reset from any starting state. The
spine register in front of each slice input holds one transfer and passes one
every two cycles.
