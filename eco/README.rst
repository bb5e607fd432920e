.. ===========================================================================
.. README.rst : ECO stages of releases 2.1 and 1.1
.. ===========================================================================

ECO stages of earlier releases
==============================

Releases 2.1 and 1.1 were built as ECOs on a routed database, and their
stages, patches and sign-off configuration are kept here as they ran. The
current layout is built from synthesis and needs none of them, so neither
the build nor CI reads this folder.

The files run only from a worktree of the commit that the table gives, where
they stand in ``eco/`` and ``signoff/txfa_eco.toml``.

============ ============ ========= =============================================
Folder       Release      Commit    Build
============ ============ ========= =============================================
release_2_1  2.1          2b841a5   ``make NUM_CORES=8`` builds 2.0 and then the
                                    ECO in ``build/eco``
release_1_1  1.1          2a59ebf   ``make NUM_CORES=8`` builds 1.0 and then the
                                    ECO in ``build/eco``
============ ============ ========= =============================================
