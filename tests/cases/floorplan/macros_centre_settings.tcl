# three columns of three, as in the six-lane grade
set macro_rows {
  bank_0      {west south MX}
  bank_1      {centre south MX}
  bank_2      {east south MX}
  bank_3      {west middle R0}
  bank_4      {centre middle R0}
  bank_5      {east middle R0}
  posterior_0 {west north R0}
  channel     {centre north R0}
  posterior_1 {east north R0}
}
