Flash image of Release 1.0
==========================

The flash image was assembled from the release run of commit 29a858f
(``release-1.0.rst``): the golden image of seed 1 and the upgrade image of seed 3, both of
which met every clock. ``make release`` assembles it with ``RELEASE_SEED`` 1 and
``RELEASE_UPGRADE_SEED`` 3; in the release run itself the step still took the upgrade
image of seed 1, which had not routed, so the same command was run by hand on the two
routed configurations::

    tools/flash_image.py build --golden-config build/pnr/seed1/loge.config \
        --upgrade-config build/upgrade/pnr/seed3/loge.config --out-dir build/flash

.. code-block:: text

   upgrade at 0x000000: 2254563 bytes, 141 block RAMs, usercode 0x4c4f0001, next boot 0x400000
   golden at 0x400000: 2254563 bytes, 141 block RAMs, usercode 0x4c4f0000, next boot 0x400000
   flash image build/flash/loge_flash.bin: checked

The 8 MiB image holds both bitstreams uncompressed at the addresses of
``doc/spec_recovery.rst``, and ``tools/flash_image.py check`` read it back with no
difference from the layout, including the next boot address 0x400000 that both
images carry and the jump table. The fallback itself needs a board and was not tried.
