// WRITE DRAINED AFTER A READ
case_begin("write drained after the read of a matching arrival");
case_post(1, 0);
case_settle();
case_arrival(1, 0);
case_settle();
case_post(2, 0);
case_other(8, 0);
case_arrival(1, 0);
case_other(1, 1);
case_arrival(2, 0);
case_end();

// POST THREE AHEAD OF ITS ARRIVAL
case_begin("post three operations ahead of its arrival");
case_post(1, 0);
case_other(2, 0);
case_arrival(1, 0);
case_arrival(1, 0);
case_end();

// REPLAY OF FLUSH, DROP, CONSUME AND ALLOCATE
case_begin("flush one operation ahead of an arrival and a post");
for (int s = 0; s < 16; s++)
  case_post(s, 0);
case_flush();
case_arrival(0, 0);
case_post(20, 0);
case_arrival(20, 0);
case_end();

case_begin("drop one operation ahead of a good match");
case_post(1, 0);
case_post(2, 0);
case_corrupt(0, 7, 8);
case_arrival(2, 0);
case_arrival(2, 0);
case_end();

case_begin("consume, allocate and post in a full bin");
for (int s = 0; s < 16; s++)
  case_post(s, 0);
case_arrival(0, 0);
case_post(30, 0);
case_post(31, 0);
case_end();

// WRITE BUFFER FULL
// Eight allocates in bank 0 whose free cycles all come before the first write is ready, then
// only arrivals. The buffer must reach its eight entries and drain them in order.
case_begin("eight writes waiting in one bank");
for (int b = 1; b <= 8; b++)
  case_post_beside(b);
case_other(12, 0);
case_end();
case_buffer_peak(8);

// CANDIDATES FOR PIPELINE MODEL COUNTEREXAMPLES
// Further cases from the pipeline model go below, each opened by case_begin and closed by case_end.
