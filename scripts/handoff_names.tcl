# The tree builder escapes the slash in names under a kept module, and the sign-off
# parasitics use the plain form, so every view takes the plain form.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "handoff: $renamed names with an escaped slash in the plain form"
