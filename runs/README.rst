Runs
====

``runs.csv`` holds one row for each stage of each deciding flow run (stage reached, worst setup
slack, total negative slack, worst hold slack, global-route overflow, router violations, cell
area); the flow's report of each stage gives the figures. ``signoff.csv`` is written by
``signoff run signoff/<level>.toml --record`` and holds the main figures of the last whole
sign-off of each level, which later runs are held to. Each ``.rst`` file records a run that
decided something: the failing paths or report lines, the cause, the fix and the figures before
and after.
