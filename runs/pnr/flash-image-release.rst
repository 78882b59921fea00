Flash image of Release 1.1
==========================

The flash image was assembled by the flash step of the release run of commit ec727c2
(``release.rst``, ``make release`` with ``RELEASE_SEED`` 1 and ``RELEASE_UPGRADE_SEED``
3): the golden image of seed 1 and the upgrade image of seed 3, both of which met every
clock. The step exited 0 in 19 s:

.. code-block:: text

   upgrade at 0x000000: 2254563 bytes, 141 block RAMs, usercode 0x4c4f0001, next boot 0x400000
   golden at 0x400000: 2254563 bytes, 141 block RAMs, usercode 0x4c4f0000, next boot 0x400000
   flash image build/flash/loge_flash.bin: checked

The 8 MiB image holds both bitstreams uncompressed at the addresses of
``doc/spec_recovery.rst``, and ``tools/flash_image.py check`` read it back with no
difference from the layout, including the next boot address 0x400000 that both
images carry and the jump table. The fallback itself needs a board and was not tried.
