Scan swap and synchronizer first stages
=======================================

The scan stage keeps the reset synchronizers and the first stage of every
level synchronizer as plain flip-flops and swaps all others to SDFH. On the
first full run it swapped 14,917 flip-flops and kept 9, where 12 should
have stayed plain (four first stages and the eight retiming flip-flops of
the four reset synchronizers).

The floorplan check, given a new item for exactly this, failed on that
database::

   FAIL scan:synchronizers: 3 synchronizer first stages made scan flip-flops u_bridge.u_bus.u_sync.stage1[0]$_DFF_P_, u_bridge.u_bus.u_sync.stage1[1]$_DFF_P_, u_bridge.u_bus.u_sync.stage1[2]$_DFF_P_
   17 passed, 1 failed

The three are the bits of the three-bit synchronizer in the bus half of the
register bridge. OpenROAD stores the bit index of a flattened name with
escaped brackets (``stage1\[0\]``), which the name pattern of the swap did
not allow for, so only the one-bit synchronizers were recognised. The swap
and the check now match the name with the escapes removed.

.. list-table::
   :header-rows: 1

   * - run
     - scan flip-flops
     - plain flip-flops
     - check
   * - before
     - 14,917
     - 9
     - 17 passed, 1 failed
   * - after
     - 14,914
     - 12
     - see the placement record

A scan mux ahead of a first stage would add a second path into the
synchronizer from the chain's own clock domain, and a chain would then end
or pass through it, which sign-off's crossing check fails.
