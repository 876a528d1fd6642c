#pragma once

#include "model.h"

template <class W>
struct Tri {
  W one;
  W zero;
};

// pessimistic three-valued evaluation, one pattern per bit of W
template <class W, class Get>
inline Tri<W> evaluate(uint8_t type, int count, const Get& get, W all) {
  switch (type) {
    case BUF:
      return get(0);
    case NOT: {
      Tri<W> a = get(0);
      return {a.zero, a.one};
    }
    case AND:
    case NAND: {
      W one = all, zero = 0;
      for (int k = 0; k < count; ++k) {
        Tri<W> a = get(k);
        one &= a.one;
        zero |= a.zero;
      }
      return type == AND ? Tri<W>{one, zero} : Tri<W>{zero, one};
    }
    case OR:
    case NOR: {
      W one = 0, zero = all;
      for (int k = 0; k < count; ++k) {
        Tri<W> a = get(k);
        one |= a.one;
        zero &= a.zero;
      }
      return type == OR ? Tri<W>{one, zero} : Tri<W>{zero, one};
    }
    case XOR:
    case XNOR: {
      W known = all, parity = 0;
      for (int k = 0; k < count; ++k) {
        Tri<W> a = get(k);
        known &= a.one | a.zero;
        parity ^= a.one;
      }
      W one = known & parity;
      W zero = known & W(~parity);
      return type == XOR ? Tri<W>{one, zero} : Tri<W>{zero, one};
    }
    case MUX: {
      Tri<W> select = get(0), low = get(1), high = get(2);
      W one = (select.zero & low.one) | (select.one & high.one) | (low.one & high.one);
      W zero = (select.zero & low.zero) | (select.one & high.zero) | (low.zero & high.zero);
      return {one, zero};
    }
    case CONST0:
      return {W(0), all};
    case CONST1:
      return {all, W(0)};
    default:
      return {W(0), W(0)};
  }
}

inline uint8_t evaluate_code(const Model& model, int node, const uint8_t* values) {
  const int* list = model.fanin_list(node);
  auto get = [&](int k) {
    uint8_t value = values[list[k]];
    return Tri<uint8_t>{uint8_t(value & 1), uint8_t(value >> 1)};
  };
  Tri<uint8_t> result = evaluate<uint8_t>(model.type[node], model.fanin_count(node), get, uint8_t(1));
  return uint8_t(result.one | (result.zero << 1));
}
