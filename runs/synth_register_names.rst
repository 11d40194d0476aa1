Synthesis: register names and the Gray top bit
==============================================

While the synthesis script was brought up, before the units were complete, it flattened the design
before mapping, as the stock scripts do. Two faults showed up when the constraints were read
against that netlist.

- Flops took the name of whichever alias of their output net sorted first. The write pointer
  registers of a lane came out as ``u_lane_rx0.u_write_gray_sync.async_in[0]`` to ``[4]``, the
  name of the synchronizer's input port, and the read pointer synchronizer's last stage as
  ``u_lane_rx0.read_gray_lane[*]``. The crossing constraints then matched nothing:

  .. code-block:: text

     [WARNING STA-0349] instance 'u_lane_rx0.write_gray[*' not found.

- Synthesis merged bit 4 of each Gray pointer with bit 4 of its binary count, which is equal by
  construction. A bus then had four launch flops of its own and a fifth shared with the binary
  logic, so its 500 ps bound would have missed one bit.

We now run the coarse and fine generic steps per module, name every flop after the register that it
holds in its own module (``splitnets``, then ``rename -wire -move-to-cell``), and flatten only then.
Flops of any register whose name contains ``gray`` carry ``keep``, so they are never merged. On the
full RTL every crossing constraint of both modes matches, and each lane has its ten Gray launch
flops (``write_gray[0]`` to ``[4]`` and ``read_gray[0]`` to ``[4]``).

Settings
--------

The choices follow the ASAP7 experience at this size and are judged by placed timing.

- LVT first (flops, ties and port buffers), with RVT and SLVT offered to ABC. SLVT ends at 15.4%
  of the cells, within the 35% limit.
- No full-adder map (the ASAP7 full adder is slow at SS), generic ABC skipped (``-noabc``), and
  Kogge-Stone carry lookahead for adders and comparators.
- ``DFFHQx4`` and the platform's dont-use set are excluded, so every flop is a ``DFFHQN`` that the
  scan swap can replace.
- ABC maps for delay with an 850 ps target, which leaves room for uncertainty, derates and the
  clock tree.

The full RTL gives 57,542 cells, of which 11,202 are flops and 64 clock gates, with 8,119 um2 of
standard cells. An area-oriented ABC script and the stock adder map were not compared.
