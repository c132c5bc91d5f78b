# instances of library cells and macros in a flat gate netlist
$2 ~ /^\\?[A-Za-z_]/ && $1 ~ /_ASAP7_75t_|^fakeram/ {
  total++
  if ($1 ~ /^fakeram/) macros++
  else if ($1 ~ /^(BUF|HB|TIE)/) buffers++
  else if ($1 ~ /_SL$/) slvt++
  if ($1 ~ /^(DFF|SDF)/) flops++
  if ($1 ~ /_SL$/ && $1 ~ /^(BUF|HB)/) slvt++
}
END {
  cells = total - macros
  printf "%s: %d cells, %d logic cells (no buffers or ties), %d flops, %d macros, SLVT %.1f%%\n", \
    FILENAME, cells, cells - buffers, flops, macros, 100.0 * slvt / cells
}
