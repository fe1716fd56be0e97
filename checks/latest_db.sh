# ------------------------------------------------------------------
# latest_db.sh
# Latest database of a level past its scan stage
# ------------------------------------------------------------------

latest_db() {
  for stage in final routed groute cts placed place global scan; do
    if [ -f "build/$1/$stage.odb" ]; then
      echo "build/$1/$stage.odb"
      return
    fi
  done
}
