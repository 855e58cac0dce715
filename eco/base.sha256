a2ce7bee7537c58728227a84cb911d146eed80d5c44e1296a201133a8dafde41  jrx_lane/final/jrx_lane.def
4ab639028fad2ca5e0a15e0e5602def6919eef737592e68c57823b151f8344d4  jrx_top/final/jrx_top.def
