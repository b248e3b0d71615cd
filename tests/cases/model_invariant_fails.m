-- Counter that passes its bound: the model run must report a failure.
var count: 0..3;

startstate "reset"
begin
  count := 0;
end;

rule "count up"
  count < 3
==>
begin
  count := count + 1;
end;

invariant "count stays below 3"
  count < 3;
