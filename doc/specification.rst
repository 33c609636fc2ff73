=========================
Fonyod-MEP specification
=========================

Fonyod-MEP is the clutter-filtering moment estimator of the dual-polarization weather radar
processor. One instance serves four receive beams in both polarizations. It takes range gates
of 64 complex pulses from the corner-turn controller, windows them, transforms them to a
64-bin Doppler spectrum, removes ground clutter around zero velocity by a Gaussian fit in the
log domain, and returns power, mean velocity, spectrum width and removed clutter power for every
gate. It is built as one flat hardened block, ``fonyod_mep``, in the IHP SG13G2 process at
133 MHz, with eight 256x32 single-port SRAMs.

This document is the specification that the RTL, the reference model and the testbench are
written from. The ports, registers and their outcomes are given in the interface description
(*Fonyod-MEP interface*), which you should read first if you integrate the block.

Operation
=========

A gate moves through five units. Each unit works on a different gate, so the throughput is set
by the slowest unit and the latency by their sum.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Unit
     - Job
     - Cycles per gate
   * - ingest
     - land the stream at the west edge, window each sample, write the dwell buffer, admit gates
     - 64 at full stream rate
   * - fft
     - 64-point radix-2 transform, one butterfly per cycle, block floating point
     - F, plus a stall S in the last stage
   * - power
     - squared magnitude of the last FFT stage into the spectrum banks
     - inside F
   * - filter
     - clutter notch, log-domain Gaussian fit, interpolation of the notch, noise refit, up to
       four iterations
     - C, at most four iterations
   * - moment
     - lag-0 and lag-1 autocorrelation from the filtered spectrum, then the four moments
     - M after the filter's last bin

Every unit runs on ``clk``. The APB register file runs on ``pclk``, and the settings reach the
``clk`` domain through a handshake. Each gate takes a snapshot of the settings when the ingest
starts it, so a change of settings applies to whole gates.

The block is bit-exact to the reference model, which follows the unit sections below step for
step. The model is the Python package in ``model/``, and ``model/gen_cases.py`` writes the test
inputs and the expected moments that the testbench compares with.

.. include:: spec/ingest.rst

.. include:: spec/fft.rst

.. include:: spec/filter.rst

.. include:: spec/moment.rst

.. include:: spec/registers.rst

.. include:: spec/system.rst
