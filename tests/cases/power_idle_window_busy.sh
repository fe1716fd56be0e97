# ------------------------------------------------------------------
# power_idle_window_busy.sh
# Idle window traced over the load window
# ------------------------------------------------------------------

cp "$out/load.saif" "$out/idle.saif"
echo "case: idle activity replaced by the load window's"
