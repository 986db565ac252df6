set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc pass {text} {
  puts "ok    $text"
}
