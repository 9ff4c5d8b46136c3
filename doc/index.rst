=============
Meltwater-IBP
=============

Meltwater-IBP is a 2x iterative back-projection luma upscaler, hardened as a
flat ASAP7 macro at 1.0625 GHz for a 4K-to-8K broadcast format converter. Its
documents are listed below and stand in this folder.

========================================  ===================================================
Document                                  Contents
========================================  ===================================================
Meltwater-IBP specification               design, data flow, memories, arithmetic, edge
                                          rules, configuration, clock, reset, scan,
                                          floorplan, timing and cell budgets, verification
Meltwater-IBP interface                   ports, beats, rows and frames, quads, status
                                          beats, commands, register map, flags, and the
                                          outcome where requests meet
Meltwater-IBP design review               failing cases found in the plan and in the
                                          changes to it, with fixes and covers
Meltwater-IBP integration notes           clock, reset, port budgets, placement, power,
                                          hand-off views, configuration and recovery
Meltwater-IBP build, test and sign-off    make targets, the test command's steps and the
                                          sign-off target
========================================  ===================================================
