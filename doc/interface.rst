mmcs interface specification
============================

The block has four interfaces: the valve-interface streams on the south edge,
the network-solver link and the register port on the north edge, and the scan
ports on the west edge. Every port except the scan ports and the resets is
timed on a clock edge. Outputs are driven from registers.

Ports
-----

``L`` is ``LANES`` (6).

==================== ===== ======= ========= ===================================
Port                 Dir   Width   Clock     Function
==================== ===== ======= ========= ===================================
``clk``              in    1                 core clock, 1.0 GHz
``cfg_clk``          in    1                 configuration clock, 100 MHz
``rst_n``            in    1       async     core reset, active low
``cfg_rst_n``        in    1       async     register-port reset, active low
``vi_event``         in    26*L    ``clk``   one event per lane
``vi_event_valid``   in    1       ``clk``   ``vi_event`` holds a word
``vi_step``          in    1       ``clk``   first word of a step
``vi_vcap``          out   24*L    ``clk``   updated capacitor voltage per lane
``vi_vcap_valid``    out   1       ``clk``   ``vi_vcap`` holds a result
``ns_vterm``         in    24      ``clk``   terminal voltage of one arm
``ns_vterm_arm``     in    3       ``clk``   arm of ``ns_vterm``
``ns_vterm_valid``   in    1       ``clk``   ``ns_vterm`` holds a word
``ns_arm_voltage``   out   24      ``clk``   arm voltage ``v_arm``
``ns_arm_current``   out   18      ``clk``   predicted arm current ``i_next``
``ns_arm_valid``     out   1       ``clk``   one arm's result, arms in order
``reg_req``          in    1       cfg_clk   request level
``reg_write``        in    1       cfg_clk   1 for a write
``reg_addr``         in    12      cfg_clk   register address
``reg_wdata``        in    32      cfg_clk   write data
``reg_ack``          out   1       cfg_clk   acknowledge level
``reg_rdata``        out   32      cfg_clk   read data
``scan_en``          in    1       static    scan shift enable
``test_mode``        in    1       static    bypasses the reset synchronizers
``scan_in``          in    17      scan      chain inputs, 16 on ``clk``, 1 on
                                             ``cfg_clk`` (bit 16)
``scan_out``         out   17      scan      chain outputs
==================== ===== ======= ========= ===================================

Valve interface
---------------

The event word format, order and error cases are in the mmcs block specification. The block takes one word in every cycle in which
``vi_event_valid`` is high and the block is ready. It has no back-pressure.

``vi_vcap`` carries, in the cycle marked by ``vi_vcap_valid``, lane l's
``Vc_new`` in bits ``24*l + 23 : 24*l``, for the event word registered nine
cycles earlier. Results leave in event order. ``vi_vcap`` holds its last value
while ``vi_vcap_valid`` is low, and is zero after reset.

Pin order
~~~~~~~~~

The valve-interface bus abuts the block's south edge with no routing channel,
so its pin order is part of this specification. Pins run from west to east,
lane-major. For each lane l, in order 0 to 5, the 26 bits of its event slice
``vi_event[26*l]`` to ``vi_event[26*l + 25]`` come first, then the 24 bits of
its result ``vi_vcap[24*l]`` to ``vi_vcap[24*l + 23]``. ``vi_event_valid``,
``vi_step`` and ``vi_vcap_valid``, in that order, stand between lane 2 and
lane 3. The south edge therefore carries 303 pins.

Network link
------------

``ns_arm_valid`` is high for one cycle per arm close, with that arm's
``ns_arm_voltage`` and ``ns_arm_current``. In a complete step the six closes
come in arm order 0 to 5. The outputs hold their values while
``ns_arm_valid`` is low, and are zero after reset.

The terminal voltage of arm ``ns_vterm_arm`` is written into the pending set
in every cycle with ``ns_vterm_valid``. Which step a word belongs to, and when
the pending set takes effect, is defined in the mmcs block specification, section Terminal voltages.
A later word for the same arm replaces an earlier one in the pending set.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``.

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, holding all four until it sees ``reg_ack``.
2. The block samples the three buses at the ``cfg_clk`` edge at which it takes
   the request, carries out the access in the core, and raises ``reg_ack``
   with ``reg_rdata`` valid.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``, after which the next request can be taken.

``reg_rdata`` holds the register's value after the access: the read value for
a read, and for a write the value the register holds after the write. It stays
valid until the next acknowledge. ``cfg_rst_n`` clears it to zero, and
``rst_n`` leaves it unchanged.

With the core ready, ``reg_ack`` and ``reg_rdata`` are registered three
``cfg_clk`` edges after the edge that takes the request. In the core the
synchronized request is seen at the second ``clk`` edge, the access is made at
the third and the acknowledge level rises at the fourth. With a host that
answers at once a full transfer takes seven ``cfg_clk`` cycles, from the edge
that takes one request to the edge that takes the next, at any phase of the
two clocks. The acknowledge is held off while the core is in reset or clearing
its state banks. Bits 31:18 of a scale write are dropped and read zero.

Registers
~~~~~~~~~

Addresses are word addresses on the 12-bit ``reg_addr``. Unlisted addresses
read as zero, ignore writes and are acknowledged. Bits not listed read as zero.

=========== ============= ====== ============ ======================================
Address     Name          Access Reset        Content
=========== ============= ====== ============ ======================================
4k + 0      ``R[k]``      RW     0            bits 17:0, arm k series resistance
4k + 1      ``KL[k]``     RW     0            bits 17:0, arm k step/L scale
4k + 2      ``KC[k]``     RW     0            bits 17:0, arm k step/C scale
0x100       ``STATUS``    R/W1C  0            sticky error bits and ``READY``
=========== ============= ====== ============ ======================================

Here k is the arm number 0 to 5, so the scales occupy addresses 0x000 to
0x016. Formats and binary points of the scales are in the mmcs block specification, section Number formats.

``STATUS`` bits are listed below. In the column Held from, ``E`` is the
``clk`` edge that registers at intake the event word that sets the bit, and
``A`` the edge that registers the arm's ``ns_arm_valid``.

==== ============== ======= ============================================= =========
Bit  Name           Access  Set when                                      Held from
==== ============== ======= ============================================= =========
0    ``STEP_EARLY`` W1C     a step strobe came before word 192            ``E + 1``
1    ``STEP_LATE``  W1C     a valid word was dropped for lack of a strobe ``E + 1``
2    ``ORDER``      W1C     a word of code 01 or 10 had ``t_a > t_b``     ``E + 2``
3    ``VC_SAT``     W1C     a capacitor voltage saturated                 ``E + 9``
4    ``ARM_SAT``    W1C     ``di`` or ``i_next`` saturated                ``A + 1``
8    ``READY``      R       the bank clear after core reset has ended
==== ============== ======= ============================================= =========

A value counts as saturated only when the clamp changes it, so a result
exactly at a bound sets no bit. Writing one to a sticky bit clears it. If the
same cycle also sets the bit, the set wins.

Meeting requests
----------------

Where requests meet on one register or resource the outcome is as follows.

=================================================== =========================================
Requests                                            Outcome
=================================================== =========================================
terminal-voltage word and the step strobe, same     the word belongs to the next step
cycle
terminal-voltage word and the arm close that reads  the close uses the active set, which a
it                                                  port word never changes directly
two terminal-voltage words for one arm in a step    the later one is used
scale write and the arm close of that arm           a write in the core bank at or before the
                                                    snapshot edge is in the snapshot, a later
                                                    one waits for the arm's next close
register access and ``rst_n``                       no acknowledge while the core is in reset
                                                    or clearing, the request stays pending and
                                                    is carried out after the clear
register access and ``cfg_rst_n``                   the cfg_clk side drops the request and
                                                    ``reg_ack``, the core ignores the request
                                                    while it sees the reset, and a request
                                                    still held after the reset is taken again
status bit set and cleared in one cycle             the set wins
SRAM read and write of one lane                     never in one cycle, by the phase
bank clear and intake                               intake is held off until the clear ends,
                                                    event words meanwhile are ignored
=================================================== =========================================

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
100 MHz. Sixteen chains run on ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``) and one on ``cfg_clk`` (bit 16). The chains are inserted
after synthesis. ``test_mode`` bypasses the reset synchronizers so that the
resets are controlled from their ports, and must be low in functional
operation, as must ``scan_en``.
