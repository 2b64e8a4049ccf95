Metal-only ECO of release 2.1
=============================

Release 2.1 was made by metal alone on release 2.0's routed layout. Its stage script
(``metal_eco.tcl``), release 2.0's ``fbc_ahb.v`` from which the base was synthesized, and the checksums of
that base (``base/``) are kept here. They are not part of the build, and no make target or CI step reads
them. Release 2.2 and later releases are laid out anew from ``rtl/``.

They run at commit ``e26e14e``, where they stand at ``flow/metal_eco.tcl`` and ``eco/base/``: ``make eco``
rebuilds release 2.0's layout as the base, ``make base-check`` holds it to the checksums, and ``make metal``
writes release 2.1's final layout ``8_metal``. The Marmot-FBC plan of that commit, section Metal-only ECO of
release 2.1, describes the change.
