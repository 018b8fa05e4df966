.. -----------------------------------------------------------------------------
.. interface.rst    Ports, timing and registers of sdm_top
.. -----------------------------------------------------------------------------

======================================
Rankweil-SDM Interface Specification
======================================

1 Overview
==========

Rankweil-SDM takes a word of four 4D symbols in every ``clk`` cycle on a 128-bit
valid-qualified bus and returns eight 6-bit LLRs per symbol on a 192-bit bus a
constant L cycles later. Neither stream has back-pressure. An AXI4-Lite slave
on the divided clock ``axi_clk`` gives access to the control registers, the
scale factors and the two lookup tables. The arithmetic that turns symbols
into LLRs is given in the Specification, section 4.

A clk cycle is the interval between two rising edges of ``clk``. Cycle c ends at
edge c+1. An input that is high in cycle c is sampled at edge c+1.

2 Ports
=======

The ports of ``sdm_top`` are listed in the next table. Every input is timed
against the clock in the Clock column, and the Edge column gives the side of
the die on which the pin lies.

============== ==== ====== ======== =========== ================================
Port           Dir  Width  Clock    Edge        Description
============== ==== ====== ======== =========== ================================
clk            in   1               south-west  compute clock, 889 ps
rst_n          in   1      clk      south-west  compute reset, active low,
                                                synchronized inside
axi_rst_n      in   1      axi_clk  south-west  AXI reset, active low,
                                                synchronized on axi_clk inside
sym_valid      in   1      clk      west        sym_data holds a word of four
                                                symbols
sym_data       in   128    clk      west        four symbols (section 3)
llr_valid      out  1      clk      east        llr_data holds the LLRs of one
                                                accepted word
llr_data       out  192    clk      east        32 LLRs (section 3)
s_axi_awvalid  in   1      axi_clk  north       write address valid
s_axi_awready  out  1      axi_clk  north       write address ready
s_axi_awaddr   in   12     axi_clk  north       write byte address
s_axi_wvalid   in   1      axi_clk  north       write data valid
s_axi_wready   out  1      axi_clk  north       write data ready
s_axi_wdata    in   32     axi_clk  north       write data
s_axi_wstrb    in   4      axi_clk  north       write byte strobes
s_axi_bvalid   out  1      axi_clk  north       write response valid
s_axi_bready   in   1      axi_clk  north       write response ready
s_axi_bresp    out  2      axi_clk  north       write response
s_axi_arvalid  in   1      axi_clk  north       read address valid
s_axi_arready  out  1      axi_clk  north       read address ready
s_axi_araddr   in   12     axi_clk  north       read byte address
s_axi_rvalid   out  1      axi_clk  north       read data valid
s_axi_rready   in   1      axi_clk  north       read data ready
s_axi_rdata    out  32     axi_clk  north       read data
s_axi_rresp    out  2      axi_clk  north       read response
axi_phase      out  1      clk      north       high in the clk cycles that end
                                                in an axi_clk rising edge
                                                (section 8)
axi_in_reset   out  1      clk      north       high while the AXI side is in
                                                reset (section 8)
test_mode      in   1      static   south       1 in scan shift, which holds the
                                                AXI clock divider open, else 0
scan_en        in   1      clk      south       scan enable and test enable of
                                                every other clock gate, 0 in
                                                functional mode
scan_in        in   40     clk      south       scan chain inputs
scan_out       out  40     clk      south       scan chain outputs
============== ==== ====== ======== =========== ================================

Scan bit 4t+i belongs to chain i (0 to 3) of tile t (0 to 7), and bits 32 to
39 belong to the top level's own chains. Tile 2i is the north tile of lane i,
and tile 2i+1 its south tile.

3 Bus formats
=============

A symbol has four coordinates. Each coordinate is an 8-bit two's-complement
number with four fraction bits, which covers -8.0 to 7.9375. The fields of the
two buses are given in the next table, for symbol k = 0 to 3, coordinate c = 0
to 3 and label bit b = 0 to 7.

========================================= ==========================================
Field                                     Bits
========================================= ==========================================
symbol k                                  sym_data[32k+31 : 32k]
coordinate c of symbol k                  sym_data[32k+8c+7 : 32k+8c]
LLRs of symbol k                          llr_data[48k+47 : 48k]
LLR of label bit b of symbol k            llr_data[48k+6b+5 : 48k+6b]
========================================= ==========================================

An LLR is a 6-bit two's-complement number from -31 to +31. A positive LLR
favors a 0 in its label bit. Bit 0 is the least significant bit of the label.

4 Stream timing
===============

4.1 Accepted words
------------------

A word on ``sym_data`` in a cycle with ``sym_valid`` high is decided at the end of
the next cycle. The word that arrives in cycle c is accepted when both of the
following hold:

* CTRL.ENABLE is 1 in cycle c+1.
* At N = 8, the words of cycles c-2 and c-1 were not both accepted. At N = 12
  this condition always holds.

The LLRs of a word accepted in cycle c leave with ``llr_valid`` high in cycle
c+L, and their positions on ``llr_data`` match the positions of the symbols on
``sym_data``. ``llr_valid`` is high for exactly one cycle per accepted word, and
words leave in the order in which they arrived. While ``llr_valid`` is low,
``llr_data`` keeps the LLRs of the last word delivered. Before the first word its
value is undefined.

The figures of the stream are given in the next table. The PARAMS register
reports N and L.

==================================== ============ ============
Figure                               N = 12       N = 8
==================================== ============ ============
Latency L, in clk cycles             22           23
Sustained rate, words per cycle      1            2/3
Sustained rate, symbols per cycle    4            8/3
==================================== ============ ============

At N = 12 an enabled block accepts a word in every cycle. At N = 8 an enabled
block accepts every word of a stream in which no three consecutive cycles all
carry ``sym_valid``.

4.2 Dropped and ignored words
-----------------------------

A word with ``sym_valid`` high that is not accepted is dropped. DROPS then grows
by 4, one for each symbol, and stops at 0xFFFF. A dropped word produces no
output and does not change which tiles the next word goes to.

During a compute reset the symbol port ignores words, which are then neither
accepted nor counted (section 8.3). Words with ``sym_valid`` low are ignored at
all times, and ``sym_data`` is then not read.

5 AXI4-Lite protocol
====================

5.1 Transactions
----------------

The slave runs on ``axi_clk`` and serves one transaction at a time, from its
address handshake to its response handshake. At each ``axi_clk`` edge at which
no transaction is open, the slave samples the valids. If ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high, it raises ``s_axi_awready`` and ``s_axi_wready``
for the next ``axi_clk`` cycle. Otherwise, if ``s_axi_arvalid`` is high, it raises
``s_axi_arready`` for that cycle. A write that becomes valid while
``s_axi_arready`` is high is served after that read. The edge of a response
handshake still counts as open, so the first sampling edge after it is the
next one. A master must present the write address and data without waiting
for either ready, as the AXI protocol requires.

A write takes effect at the ``axi_clk`` edge at which ``s_axi_bvalid`` rises, which
is also the edge of its address handshake. A TABLE_CMD write that executes is
the exception. Its command starts at the address handshake and runs for one
``axi_clk`` period, and ``s_axi_bvalid`` rises at the edge at which the command is
complete. The read data is taken at the edge at which ``s_axi_rvalid`` rises,
which is also the edge of its address handshake.

5.2 Responses and addresses
---------------------------

The response codes are given in the next table.

========= ======= ============================================================
Code      Value   Given for
========= ======= ============================================================
OKAY      0b00    every read and write of a register that is served
SLVERR    0b10    a write to STATUS or PARAMS, a write to SCALE0, SCALE1 or
                  TABLE_CMD unless IDLE
DECERR    0b11    a read or write of any address not in the register map
========= ======= ============================================================

A write answered with SLVERR or DECERR changes nothing. A read answered with
DECERR returns 0. The address is a byte address and is decoded in full, so an
address whose bits [1:0] are not 0 answers DECERR.

Every RW register honors ``s_axi_wstrb`` per byte, and a byte whose strobe is
low keeps its value. DROPS is cleared by any write, whatever its data and
strobes. Bits that no field occupies read as 0 and ignore writes.

6 Registers
===========

6.1 Register map
----------------

The registers are listed in the next table. The compute reset also holds the
AXI side in reset, so a register that the AXI reset clears is cleared by either
reset.

=========== ===================== ======= ============ ============= ========================================
Address     Name                  Access  Reset value  Cleared by    Function
=========== ===================== ======= ============ ============= ========================================
0x000       CTRL                  RW      0x0000_0000  either reset  enable
0x004       STATUS                RO      0x0000_0003  derived       drain and idle state
0x008       DROPS                 RW      0x0000_0000  rst_n only    dropped symbol count
0x00C       PARAMS                RO      0x0000_160C  constant      build parameters (0x0000_1708 at N = 8)
0x010       SCALE0                RW      0x0000_0000  rst_n only    scales of label bits 0 to 3
0x014       SCALE1                RW      0x0000_0000  rst_n only    scales of label bits 4 to 7
0x020       TABLE_CMD             RW      0x0000_0000  either reset  table command
0x100 + 4w  ROW_BUF0 to ROW_BUF7  RW      0x0000_0000  either reset  256-bit row buffer, word w = 0 to 7
=========== ===================== ======= ============ ============= ========================================

Neither reset changes the table contents. After power-up the tables hold
undefined data until they are loaded.

6.2 Fields
----------

The fields of every register are given in the next table.

========== ================ =========== ================================================
Register   Bits             Field       Description
========== ================ =========== ================================================
CTRL       0                ENABLE      1 lets the block accept words (section 4.1)
STATUS     0                DRAINED     1 when no accepted word is in flight. For a word
                                        accepted from cycle c, DRAINED is 0 in cycles
                                        c+2 to c+L.
STATUS     1                IDLE        ENABLE is 0 and DRAINED is 1
DROPS      15:0             COUNT       dropped symbols, 4 per dropped word, saturating
                                        at 0xFFFF, cleared by any write
PARAMS     3:0              CANDIDATES  N, the candidates per tile cycle
PARAMS     12:8             LATENCY     L, the latency in clk cycles
SCALE0     8b+7:8b          SCALE_b     scale of label bit b, for b = 0 to 3, 8-bit
                                        unsigned
SCALE1     8(b-4)+7:8(b-4)  SCALE_b     scale of label bit b, for b = 4 to 7, 8-bit
                                        unsigned
TABLE_CMD  7:0              ROW         table row
TABLE_CMD  8                TABLE       0 index table, 1 neighbor table
TABLE_CMD  10:9             COPY        copy to read back (lane 0 to 3), ignored by a
                                        write command
TABLE_CMD  12               READ        0 writes ROW_BUF to row ROW of all four copies,
                                        1 reads row ROW of copy COPY into ROW_BUF
ROW_BUFw   31:0             DATA        row bits 32w+31 to 32w, written at any time
========== ================ =========== ================================================

A write to SCALE0 or SCALE1 is applied only if IDLE is 1, else it is answered
with SLVERR. A write to TABLE_CMD executes the command with the register value
after the strobes are applied, and it does so only if IDLE is 1. Otherwise it
is answered with SLVERR, and neither the register nor any table changes. IDLE
is that of the ``clk`` cycle that ends at the edge of the write's address
handshake. A TABLE_CMD write with
no strobe set executes the stored command again.

7 Loading and reading the tables
================================

7.1 Row contents
----------------

The index table has 256 rows of 128 bits, and only ROW_BUF0 to ROW_BUF3 are
written to it. The label for index address A (Specification, section 4.5) lies
in row A[11:4], in ROW_BUF word A[3:2], at byte A[1:0]. The neighbor table has
256 rows of 256 bits, one per label, laid out as in the Specification, section
4.6. A read of an index row fills ROW_BUF4 to ROW_BUF7 with 0.

The values of TABLE_CMD are built as in the next table.

============================================ ================
Command                                      TABLE_CMD
============================================ ================
Write index row R to all copies              R
Write neighbor row R to all copies           0x100 + R
Read index row R of copy n into ROW_BUF      0x1000 + 0x200 n + R
Read neighbor row R of copy n into ROW_BUF   0x1100 + 0x200 n + R
============================================ ================

7.2 Load procedure
------------------

The tables are loaded in the following steps:

1. Write CTRL with 0.
2. Read STATUS until IDLE reads 1. Words in flight drain within L cycles.
3. For each row, write the row into ROW_BUF0 to ROW_BUF3 (index) or ROW_BUF0 to
   ROW_BUF7 (neighbor), and then write the command to TABLE_CMD. Every response
   must be OKAY.
4. Write SCALE0 and SCALE1.
5. Write CTRL with 1.

ROW_BUF keeps its content after a write command, so only the words that change
need to be written for the next row. A full load of both tables takes 3,584
writes. Both tables must be loaded in full after power-up before ENABLE is
set. The scales are 0 after a compute reset, which gives an LLR of 0 to every
bit that a valid neighbor flips.

7.3 Read-back procedure
-----------------------

A row is read back in the following steps:

1. Make sure that IDLE is 1, as in steps 1 and 2 of the load.
2. Write TABLE_CMD with READ = 1, the table, the copy and the row.
3. After the response, read ROW_BUF0 to ROW_BUF7.

The response of step 2 comes only after the row is in ROW_BUF, so the reads of
step 3 return it.

8 Clock phase and resets
========================

8.1 axi_phase
-------------

``axi_phase`` is a ``clk`` register that is high in the ``clk`` cycles ending in an
``axi_clk`` rising edge. The AXI master takes those edges as its own clock edges.
It launches the AXI inputs and ``axi_rst_n`` there and samples the AXI outputs
there. The divider restarts after every compute reset, with a phase that
depends on when the reset is released, so the master follows ``axi_phase`` after
every reset. While ``axi_in_reset`` is high, ``axi_phase`` has no meaning, because
``axi_clk`` runs at the ``clk`` rate during a compute reset.

8.2 axi_in_reset
----------------

``axi_in_reset`` is a ``clk`` register that is high while the AXI side is in reset,
for either reset. In every ``clk`` cycle in which it is high, every AXI ready and
valid output is low, and the slave ignores the AXI inputs. It falls at the
start of a ``clk`` cycle in which ``axi_phase`` is high. The slave samples the AXI
inputs again from the ``axi_clk`` edge that ends that cycle, and every access
from then on is served normally.

The master uses it as follows:

* An access is complete when its response handshake has completed.
* An access that is not complete when the master sees ``axi_in_reset`` high is
  abandoned. The master stops waiting for it and drops its valid outputs.
* An abandoned access may or may not have taken effect. After the reset, the
  master repeats it if it is still needed, or reads the register to find out.
* After ``axi_in_reset`` falls, the master finds the phase from ``axi_phase`` again
  and starts new accesses.

8.3 Reset timing at the ports
-----------------------------

The cycle-exact effect of each reset is given below for inputs driven at the
clock edges of their own clock. A reset input that reaches its synchronizer
one edge of its clock later moves each figure of its table one period of that
clock later. Let T be the edge at which a reset input falls and R the edge at
which it rises again.

The compute reset (``rst_n`` low for R - T of at least 4 clk cycles) has the
following effect at the ports:

==================== ============================================================
Port                 Effect
==================== ============================================================
sym_valid, sym_data  words in cycles T+1 to R+1 are ignored. From cycle R+2 words
                     are dropped and counted, because ENABLE is 0.
llr_valid            low from cycle T+3. The LLRs of every word that would have
                     left in cycle T+3 or later are discarded.
axi_in_reset         high in cycles T+3 to R+10, low from cycle R+11
axi_phase            low in cycles T+3 to R+2, then high in cycles R+3, R+5 and
                     every second cycle after
AXI outputs          every ready and valid low while axi_in_reset is high
==================== ============================================================

The AXI reset alone (``axi_rst_n`` low from the ``axi_clk`` edge T to the ``axi_clk``
edge R, at least 8 clk cycles) has the following effect at the ports:

==================== ============================================================
Port                 Effect
==================== ============================================================
sym_valid, sym_data  words from cycle T+5 on are dropped and counted, because
                     ENABLE is cleared at edge T+6
llr_valid, llr_data  words accepted before leave at their normal cycle with the
                     scales loaded before the reset
axi_in_reset         high in cycles T+6 to R+4, low from cycle R+5
axi_phase            unchanged
AXI outputs          every ready and valid low while axi_in_reset is high
==================== ============================================================

An ``axi_rst_n`` change launched at a ``clk`` edge that is not an ``axi_clk`` edge is
sampled one ``clk`` cycle sooner, so each figure of the second table that
depends on it is one cycle smaller. When both resets are applied,
``axi_in_reset`` falls at the later of the two releases given above.

9 Requests that meet
====================

The outcome of every case in which two requests meet on one address or
resource is given in the next table. W is the first ``clk`` cycle in which
``s_axi_bvalid`` is high for the write in question.

+------------------------------------+----------------------------------------------------+
| Case                               | Outcome                                            |
+====================================+====================================================+
| Table write or read-back while     | refused with SLVERR, because IDLE is 0. A command  |
| words are accepted or in flight    | never meets a lookup.                              |
+------------------------------------+----------------------------------------------------+
| Scale write while words are        | refused with SLVERR, because IDLE is 0             |
| accepted or in flight              |                                                    |
+------------------------------------+----------------------------------------------------+
| Write to CTRL.ENABLE while words   | the word of cycle W-1 is the first decided with    |
| arrive                             | the new value. With ENABLE set it is the first     |
|                                    | accepted, with ENABLE cleared the first dropped    |
|                                    | and counted. Words accepted earlier drain          |
|                                    | normally.                                          |
+------------------------------------+----------------------------------------------------+
| Write to DROPS while words are     | the clear wins. The count then holds exactly the   |
| dropped                            | drops of words from cycle W+1 on, and drops of the |
|                                    | words of cycles W-1 and W are not counted.         |
+------------------------------------+----------------------------------------------------+
| Read of DROPS or STATUS in the     | the read returns the value of the cycle before its |
| cycle of a drop or an accept       | data edge. The change shows in the next read.      |
+------------------------------------+----------------------------------------------------+
| AXI read and write of one register | the write is served first, and the read returns    |
| both valid at the edge at which    | the value after the write (the old value if the    |
| the slave chooses                  | write was refused)                                 |
+------------------------------------+----------------------------------------------------+
| TABLE_CMD write while an earlier   | cannot happen, because the command is complete     |
| command runs                       | before its response and the slave serves one       |
|                                    | transaction at a time                              |
+------------------------------------+----------------------------------------------------+
| ROW_BUF access while a command     | cannot happen, for the same reason                 |
| runs                               |                                                    |
+------------------------------------+----------------------------------------------------+
| Compute reset during an AXI access | the access is abandoned (section 8.2). CTRL,       |
|                                    | TABLE_CMD and ROW_BUF return to 0, and SCALE0,     |
|                                    | SCALE1 and DROPS are 0 after the reset.            |
+------------------------------------+----------------------------------------------------+
| AXI reset during an AXI access     | the access is abandoned (section 8.2). A write to  |
|                                    | SCALE0, SCALE1 or DROPS may have taken effect, and |
|                                    | the rest returns to 0.                             |
+------------------------------------+----------------------------------------------------+
| Either reset during a table write  | the addressed row holds its old or its new         |
| command                            | content, alike in all four copies. The master      |
|                                    | writes the row again.                              |
+------------------------------------+----------------------------------------------------+
| AXI reset while words are in       | the words drain with their scales and leave at     |
| flight                             | their normal cycle                                 |
+------------------------------------+----------------------------------------------------+
| Compute reset while words are in   | the words are discarded (section 8.3)              |
| flight                             |                                                    |
+------------------------------------+----------------------------------------------------+
| Both resets together               | as the compute reset, with the AXI side released   |
|                                    | at the later of the two releases                   |
+------------------------------------+----------------------------------------------------+
