Release 1.4.1 patch
===================

Release 1.4.1 is a metal-only change of release 1.4. The release's RTL, model,
testbenches and specification stay in the project as they were released, and every
change of release 1.4.1 to them is held in ``eco1.patch``, a single unified diff
with paths one level below ``a/`` and ``b/``.

Applying the patch
------------------

``make eco1-source`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/``, ``designs/``
and ``doc/interface.rst`` into ``build/eco1/src/`` and applies the patch there with
``patch -p1``. The target stops when a hunk is rejected, and also when a hunk only
fits with an offset or fuzz, because the patch must fit the released files exactly.
It then rewrites the copy's ``designs/sfe.json`` and ``designs/sfe_pair.json`` so that
their sources, benches, specification and model name the copy's files from the
project's root (``build/eco1/src/rtl/sfe.sv``, for example). Flow settings and
constraints keep their project paths. ``make ci-bench-eco1`` runs the design, bench and
coverage checks of sign-off on the copy.

Making the patch
----------------

You make the patch from two scratch trees, each a copy of the folders above taken
from the project: ``a`` left as released, and ``b`` with the changes.

.. code-block:: sh

   diff -ruN a b > eco/eco1.patch

The RTL hunks (``rtl/sfe_pkg.sv`` and ``rtl/sfe_result_queue.sv``) and the model,
testbench and specification hunks are kept in this one diff. A hunk from another diff
is applied to ``b`` with ``patch -p1`` before the diff is made again, which keeps its
lines and changes only its path and date headers.

Bench runs
----------

The block's design description already holds twelve runs, the most that sign-off
takes for one bench, so the run ``+test=reset_cut`` of ``sfe_tb`` must be listed as an
extra bench of the release 1.4.1 sign-off configuration, with ``tb`` of the copy as
its include folder. Note that sign-off's bench check runs the design description's
runs alone. The extra benches (``sfe_power_tb``, ``sfe_stream_tb``,
``sfe_pair_test_tb`` and ``reset_cut``) run in its coverage and mutants checks.
