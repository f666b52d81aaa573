Reset pins in the constraints
=============================

``rst_n`` and ``sys_rst_n`` are asynchronous at their pins. In functional mode each reaches only its
reset synchronizer. With ``test_mode`` at 1, in shift mode, each acts directly on every register of
its domain, and ``sys_rst_n`` also masks ``cfg_ack``. Three treatments were weighed.

.. list-table::
   :header-rows: 1

   * - treatment
     - outcome
   * - a 1021 ps bound from each pin, no input delay
     - the synchronizers' first stages count as unconstrained endpoints, and a pin-to-port path is
       held to 1021 ps less the output budget, which for ``cfg_ack`` is 1021 - 2250 ps
   * - a 204 ps input delay, and a 1021 ps bound from each pin to every register
     - synthesis times the test-mode bypass, since a constant under case analysis is held at the port
       only, and chased a path of -880.7 ps from ``sys_rst_n`` into ``u_regs`` at the first trial
   * - a 204 ps input delay, and a 1021 ps bound from each pin to the first stages of
       ``u_rst_sync`` and ``u_sys_rst_sync``
     - adopted: no reset path in synthesis, nothing untimed, and each reset timed as an input of its
       domain wherever the bypass is active

The input delay is a fifth of the core period in both modes and for both resets, so that the path
into the synchronizer fits the 1021 ps bound in shift mode too. The pins keep their hold check:
after the clock tree, the path from each pin into its synchronizer will need delay cells.

Early sign-off on the placed DEF passes its ``sdc``, ``constrained``, ``exceptions`` and tap checks in
both modes with this treatment, for commit fa36ea0+ and for the last run of bec45e5+ (5.6 minutes).
Those runs used port entries in the sign-off configuration for every port (driver
``BUFx4_ASAP7_75t_R``, 4 fF), for the resets (``[0, 0.2]`` ns), for the scan ports (``[0, 0.255]``
ns) and for shift mode, because the specification's limits name the ``q_``, ``m_axis_`` and ``cfg_``
ports in ``func`` alone. The lock check was not run with them.

The SRAMs take a late derate on their checks only. An early check derate below 1 would shorten their
hold requirement, which sign-off reports as a derate that helps.
