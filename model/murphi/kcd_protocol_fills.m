const
  PIPES: 2;
  KEYS: 3;
  SLOTS: 3;
  TRANSACTIONS: 2;
  UPDATES: 0;
  MISSES: 3;
  REISSUES: 8;
  ECO: true;

